#!/usr/bin/env python3
import argparse
import pathlib
import random

DEGREE = 64
MASK = (1 << DEGREE) - 1
EXTERNAL_MODULUS = (1 << 64) | (1 << 63) | (1 << 61) | (1 << 60) | 1
POINTS = 1024
STAGES = 10
ENTRIES = 64
CHECKED_POINTS = 96     # points of every random row checked by direct evaluation

# (coset, row) of every case
CASES = [
    (1, "f(x) = x"),
    (2, "random seed 11"),
    (3, "random seed 12"),
    (0, "random seed 13"),
]


# INTERNAL FIELD, MODULUS x^64 + x^4 + x^3 + x + 1

def clmul(a, b):
    result = 0
    while b:
        low = b & -b
        result ^= a * low
        b ^= low
    return result


def multiply(a, b):
    product = clmul(a, b)
    while product >> DEGREE:
        high = product >> DEGREE
        product = (product & MASK) ^ high ^ (high << 1) ^ (high << 3) ^ (high << 4)
    return product


def square(a):
    return multiply(a, a)


def inverse(a):
    result = 1
    exponent = (1 << DEGREE) - 2
    while exponent:
        if exponent & 1:
            result = multiply(result, a)
        a = square(a)
        exponent >>= 1
    return result


def trace(a):
    total = a
    for _ in range(DEGREE - 1):
        a = square(a)
        total ^= a
    return total


# EXTERNAL BASIS

def poly_remainder(numerator, divisor):
    """Remainder of polynomials over the internal field, lowest coefficient first."""
    remainder = list(numerator)
    lead = inverse(divisor[-1])
    while len(remainder) >= len(divisor):
        factor = multiply(remainder[-1], lead)
        shift = len(remainder) - len(divisor)
        for index, coefficient in enumerate(divisor):
            if coefficient:
                remainder[shift + index] ^= multiply(factor, coefficient)
        while remainder and remainder[-1] == 0:
            remainder.pop()
    return remainder


def poly_gcd(a, b):
    while b:
        a, b = b, poly_remainder(a, b)
    lead = inverse(a[-1])
    return [multiply(coefficient, lead) for coefficient in a]


def poly_quotient(numerator, divisor):
    remainder = list(numerator)
    quotient = [0] * (len(numerator) - len(divisor) + 1)
    lead = inverse(divisor[-1])
    while len(remainder) >= len(divisor):
        factor = multiply(remainder[-1], lead)
        shift = len(remainder) - len(divisor)
        quotient[shift] = factor
        for index, coefficient in enumerate(divisor):
            remainder[shift + index] ^= multiply(factor, coefficient)
        remainder.pop()
    return quotient


def poly_square_mod(poly, modulus):
    """Square of a polynomial over the internal field, modulo a monic one."""
    result = [0] * (2 * len(poly) - 1)
    for index, coefficient in enumerate(poly):
        result[2 * index] = square(coefficient)
    return poly_remainder(result, modulus) if len(result) >= len(modulus) else result


def external_root():
    """One root of the external modulus in the internal field, by splitting with Tr(delta * y)."""
    factor = [EXTERNAL_MODULUS >> bit & 1 for bit in range(DEGREE + 1)]
    generator = random.Random(1)
    while len(factor) > 2:
        delta = generator.getrandbits(DEGREE)
        term = [0, delta]
        total = [0] * (len(factor) - 1)
        for step in range(DEGREE):
            for index, coefficient in enumerate(term):
                total[index] ^= coefficient
            if step < DEGREE - 1:
                term = poly_square_mod(term, factor)
        while total and total[-1] == 0:
            total.pop()
        if not total:
            continue
        part = poly_gcd(factor, total)
        if 1 < len(part) < len(factor):
            other = poly_quotient(factor, part)
            factor = part if len(part) <= len(other) else other
    return factor[0]


def external_to_internal_columns():
    root = external_root()
    conjugates = [root]
    for _ in range(DEGREE - 1):
        conjugates.append(square(conjugates[-1]))
    beta = min(conjugates)
    columns = [1]
    for _ in range(DEGREE - 1):
        columns.append(multiply(columns[-1], beta))
    return columns


def invert_columns(columns):
    rows = [[image, 1 << index] for index, image in enumerate(columns)]
    for bit in range(DEGREE):
        pivot = next(k for k in range(bit, DEGREE) if rows[k][0] >> bit & 1)
        rows[bit], rows[pivot] = rows[pivot], rows[bit]
        for k in range(DEGREE):
            if k != bit and rows[k][0] >> bit & 1:
                rows[k][0] ^= rows[bit][0]
                rows[k][1] ^= rows[bit][1]
    return [rows[bit][1] for bit in range(DEGREE)]


def apply_columns(columns, value):
    result = 0
    for index in range(DEGREE):
        if value >> index & 1:
            result ^= columns[index]
    return result


def external_multiply(a, b):
    product = clmul(a, b)
    for bit in range(2 * DEGREE - 2, DEGREE - 1, -1):
        if product >> bit & 1:
            product ^= EXTERNAL_MODULUS << (bit - DEGREE)
    return product


# CANTOR BASIS AND SUBSPACE POLYNOMIALS

def cantor_basis():
    # The trace is linear, so the smallest element of trace 1 is the lowest power of x with trace 1
    top = next(1 << bit for bit in range(DEGREE) if trace(1 << bit) == 1)
    basis = [0] * DEGREE
    basis[DEGREE - 1] = top
    for i in range(DEGREE - 1, 0, -1):
        basis[i - 1] = square(basis[i]) ^ basis[i]
    assert basis[0] == 1
    return basis


def subspace(i, value):
    for _ in range(i):
        value = square(value) ^ value
    return value


def coset_offset(basis, coset):
    return (basis[10] if coset & 1 else 0) ^ (basis[11] if coset & 2 else 0)


def domain_point(basis, coset, index):
    value = coset_offset(basis, coset)
    for bit in range(STAGES):
        if index >> bit & 1:
            value ^= basis[bit]
    return value


def table_base(stage):
    return 10 * stage - stage * (stage - 1) // 2


def twiddle_table(basis, coset):
    table = [0] * ENTRIES
    for stage in range(STAGES):
        table[table_base(stage)] = subspace(stage, coset_offset(basis, coset))
        for l in range(stage + 1, STAGES):
            table[table_base(stage) + l - stage] = subspace(stage, basis[l])
    return table


# ADDITIVE FFT AND DIRECT EVALUATION

def additive_fft(coefficients, table):
    values = list(coefficients)
    for stage in range(STAGES - 1, -1, -1):
        base = table_base(stage)
        for a in range(POINTS):
            if a >> stage & 1:
                continue
            b = a + (1 << stage)
            twiddle = table[base]
            for l in range(stage + 1, STAGES):
                if a >> l & 1:
                    twiddle ^= table[base + l - stage]
            values[a] ^= multiply(twiddle, values[b])
            values[b] ^= values[a]
    return values


def evaluate(coefficients, point):
    """Sum of d[m] * X_m(point), X_m the product of s_b(point) over the bits b of m."""
    factors = [subspace(bit, point) for bit in range(STAGES)]
    basis_values = [1]
    for bit in range(STAGES):
        basis_values += [multiply(value, factors[bit]) for value in basis_values]
    result = 0
    for coefficient, value in zip(coefficients, basis_values):
        if coefficient:
            result ^= multiply(coefficient, value)
    return result


# CASES

def case_row(description):
    if description == "f(x) = x":
        row = [0] * POINTS
        row[1] = 1
        return row
    seed = int(description.split()[-1])
    generator = random.Random(seed)
    return [generator.getrandbits(DEGREE) for _ in range(POINTS)]


def main():
    parser = argparse.ArgumentParser(description="Write the partition unit test cases.")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).parent / "cases"))
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)

    to_internal = external_to_internal_columns()
    to_external = invert_columns(to_internal)
    check = random.Random(5)
    for _ in range(8):
        x = check.getrandbits(DEGREE)
        y = check.getrandbits(DEGREE)
        assert apply_columns(to_internal, external_multiply(x, y)) == multiply(
            apply_columns(to_internal, x), apply_columns(to_internal, y))
    basis = cantor_basis()

    header = "// generated by tests/gen_coset_unit.py\n"
    tables = [header]
    beats = [header]
    results = [header]
    for number, (coset, description) in enumerate(CASES):
        table = twiddle_table(basis, coset)
        row = case_row(description)
        values = additive_fft(row, table)

        if description == "f(x) = x":
            points = range(POINTS)
        else:
            points = sorted(check.sample(range(POINTS), CHECKED_POINTS))
        for index in points:
            assert values[index] == evaluate(row, domain_point(basis, coset, index)), (number, index)

        tables.append(f"// case {number}: coset {coset}, {description}\n")
        tables += [f"{entry:016x}\n" for entry in table]
        beats.append(f"// case {number}: coset {coset}, {description}\n")
        for beat in range(POINTS // 4):
            beats.append("".join(f"{row[4 * beat + lane]:016x}" for lane in range(3, -1, -1)) + "\n")
        results.append(f"// case {number}: coset {coset}, {description}\n")
        symbols = [apply_columns(to_external, value) for value in values]
        for beat in range(POINTS // 2):
            results.append(f"{symbols[2 * beat + 1]:016x}{symbols[2 * beat]:016x}\n")

    (out / "coset_twiddle.hex").write_text("".join(tables))
    (out / "coset_rows.hex").write_text("".join(beats))
    (out / "coset_results.hex").write_text("".join(results))


if __name__ == "__main__":
    main()
