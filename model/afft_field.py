import functools
import random

import numpy as np

DEGREE = 64
MASK = (1 << DEGREE) - 1
INTERNAL_MODULUS = (1 << 64) | (1 << 4) | (1 << 3) | (1 << 1) | 1
EXTERNAL_MODULUS = (1 << 64) | (1 << 63) | (1 << 61) | (1 << 60) | 1
INTERNAL_TAPS = INTERNAL_MODULUS & MASK


# GF(2) POLYNOMIALS AS INTEGERS

def clmul(a, b):
    result = 0
    while b:
        low = b & -b
        result ^= a * low
        b ^= low
    return result


def poly_mod(a, modulus):
    degree = modulus.bit_length() - 1
    while a.bit_length() > degree:
        a ^= modulus << (a.bit_length() - 1 - degree)
    return a


def poly_mulmod(a, b, modulus):
    return poly_mod(clmul(a, b), modulus)


def poly_gcd(a, b):
    while b:
        a, b = b, poly_mod(a, b)
    return a


def prime_factors(n):
    factors = []
    candidate = 2
    while candidate * candidate <= n:
        if n % candidate == 0:
            factors.append(candidate)
            while n % candidate == 0:
                n //= candidate
        candidate += 1
    if n > 1:
        factors.append(n)
    return factors


def is_irreducible(modulus):
    # Rabin test: x^(2^n) = x mod P, and x^(2^(n/q)) - x coprime to P for every prime q | n
    degree = modulus.bit_length() - 1
    frobenius = [0b10]
    for _ in range(degree):
        frobenius.append(poly_mulmod(frobenius[-1], frobenius[-1], modulus))
    if frobenius[degree] != 0b10:
        return False
    return all(poly_gcd(modulus, frobenius[degree // q] ^ 0b10) == 1 for q in prime_factors(degree))


# INTERNAL FIELD

def multiply(a, b):
    product = clmul(a, b)
    high = product >> 64
    folded = high ^ (high << 1) ^ (high << 3) ^ (high << 4)
    top = folded >> 64
    return (product & MASK) ^ (folded & MASK) ^ top ^ (top << 1) ^ (top << 3) ^ (top << 4)


def square(a):
    return multiply(a, a)


def power(a, exponent):
    result = 1
    while exponent:
        if exponent & 1:
            result = multiply(result, a)
        a = square(a)
        exponent >>= 1
    return result


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero")
    return power(a, (1 << DEGREE) - 2)


def trace(a):
    total = a
    for _ in range(DEGREE - 1):
        a = square(a)
        total ^= a
    return total


def external_multiply(a, b):
    return poly_mulmod(a, b, EXTERNAL_MODULUS)


# VECTORIZED MULTIPLY BY PER-LANE CONSTANTS

def lane_tables(constants):
    # Byte tables per lane: table[position, byte, lane] = (byte << 8*position) * constant[lane]
    constants = np.asarray(constants, dtype=np.uint64)
    lanes = constants.shape[0]
    shifted = constants.copy()
    products = []
    for _ in range(DEGREE):
        products.append(shifted)
        carry = shifted >> np.uint64(63)
        shifted = (shifted << np.uint64(1)) ^ (carry * np.uint64(INTERNAL_TAPS))
    tables = np.zeros((8, 256, lanes), dtype=np.uint64)
    for position in range(8):
        for byte in range(1, 256):
            low = byte & -byte
            tables[position, byte] = tables[position, byte ^ low] ^ products[8 * position + low.bit_length() - 1]
    return tables.reshape(8, 256 * lanes)


def lane_multiply(tables, values):
    lanes = values.shape[0]
    offsets = np.arange(lanes, dtype=np.int64)
    result = np.zeros(lanes, dtype=np.uint64)
    for position in range(8):
        byte = ((values >> np.uint64(8 * position)) & np.uint64(255)).astype(np.int64)
        result ^= np.take(tables[position], byte * lanes + offsets)
    return result


# GF(2) MATRICES AS LISTS OF COLUMNS

def apply_columns(columns, value):
    result = 0
    index = 0
    while value:
        if value & 1:
            result ^= columns[index]
        value >>= 1
        index += 1
    return result


def invert_columns(columns):
    size = len(columns)
    pairs = [[image, 1 << index] for index, image in enumerate(columns)]
    for bit in range(size):
        pivot = next((k for k in range(bit, size) if pairs[k][0] >> bit & 1), None)
        if pivot is None:
            raise ValueError("matrix is singular")
        pairs[bit], pairs[pivot] = pairs[pivot], pairs[bit]
        for k in range(size):
            if k != bit and pairs[k][0] >> bit & 1:
                pairs[k][0] ^= pairs[bit][0]
                pairs[k][1] ^= pairs[bit][1]
    return [pairs[bit][1] for bit in range(size)]


def rank(vectors):
    pivots = {}
    for vector in vectors:
        while vector:
            top = vector.bit_length() - 1
            if top not in pivots:
                pivots[top] = vector
                break
            vector ^= pivots[top]
    return len(pivots)


def byte_tables(columns):
    tables = []
    for position in range(len(columns) // 8):
        table = [0] * 256
        for byte in range(1, 256):
            low = byte & -byte
            table[byte] = table[byte ^ low] ^ columns[8 * position + low.bit_length() - 1]
        tables.append(table)
    return tables


def convert(tables, value):
    result = 0
    for table in tables:
        result ^= table[value & 255]
        value >>= 8
    return result


# POLYNOMIALS OVER THE INTERNAL FIELD, LOWEST COEFFICIENT FIRST

def trim(poly):
    while poly and poly[-1] == 0:
        poly.pop()
    return poly


def field_poly_divmod(numerator, divisor):
    remainder = trim(list(numerator))
    divisor = trim(list(divisor))
    lead_inverse = inverse(divisor[-1])
    quotient = [0] * max(len(remainder) - len(divisor) + 1, 0)
    while len(remainder) >= len(divisor):
        shift = len(remainder) - len(divisor)
        factor = multiply(remainder[-1], lead_inverse)
        quotient[shift] = factor
        for index, coefficient in enumerate(divisor):
            remainder[shift + index] ^= multiply(factor, coefficient)
        trim(remainder)
    return quotient, remainder


def field_poly_gcd(a, b):
    a = trim(list(a))
    b = trim(list(b))
    while b:
        a, b = b, field_poly_divmod(a, b)[1]
    lead_inverse = inverse(a[-1])
    return [multiply(coefficient, lead_inverse) for coefficient in a]


def field_poly_evaluate(poly, point):
    result = 0
    for coefficient in reversed(poly):
        result = multiply(result, point) ^ coefficient
    return result


# ISOMORPHISM

def external_root():
    # Trace splitting: for random delta, gcd(P, Tr(delta*y) mod P) keeps the roots r with Tr(delta*r) = 0
    frobenius = [0b10]
    for _ in range(DEGREE - 1):
        frobenius.append(poly_mulmod(frobenius[-1], frobenius[-1], EXTERNAL_MODULUS))
    factor = [EXTERNAL_MODULUS >> j & 1 for j in range(DEGREE + 1)]
    generator = random.Random(64)
    while len(factor) > 2:
        delta = generator.getrandbits(DEGREE)
        trace_poly = [0] * DEGREE
        conjugate = delta
        for bits in frobenius:
            j = 0
            while bits:
                if bits & 1:
                    trace_poly[j] ^= conjugate
                bits >>= 1
                j += 1
            conjugate = square(conjugate)
        remainder = field_poly_divmod(trace_poly, factor)[1]
        if not remainder:
            continue
        part = field_poly_gcd(factor, remainder)
        if 1 < len(part) < len(factor):
            other = field_poly_divmod(factor, part)[0]
            factor = part if len(part) <= len(other) else other
    return factor[0]


def conjugates(value):
    result = []
    for _ in range(DEGREE):
        result.append(value)
        value = square(value)
    return result


def external_modulus_at(point):
    result = 0
    for exponent in range(DEGREE, -1, -1):
        result = multiply(result, point)
        if EXTERNAL_MODULUS >> exponent & 1:
            result ^= 1
    return result


@functools.cache
def beta():
    return min(conjugates(external_root()))


@functools.cache
def external_to_internal_columns():
    columns = [1]
    for _ in range(DEGREE - 1):
        columns.append(multiply(columns[-1], beta()))
    return tuple(columns)


@functools.cache
def internal_to_external_columns():
    return tuple(invert_columns(list(external_to_internal_columns())))


@functools.cache
def _to_internal_tables():
    return byte_tables(external_to_internal_columns())


@functools.cache
def _to_external_tables():
    return byte_tables(internal_to_external_columns())


def to_internal(value):
    return convert(_to_internal_tables(), value)


def to_external(value):
    return convert(_to_external_tables(), value)


# CANTOR BASIS AND SUBSPACE POLYNOMIALS

@functools.cache
def cantor_basis():
    # The trace is linear, so the smallest element of trace 1 is the lowest power of x with trace 1
    top = next(1 << bit for bit in range(DEGREE) if trace(1 << bit) == 1)
    basis = [0] * DEGREE
    basis[DEGREE - 1] = top
    for i in range(DEGREE - 1, 0, -1):
        basis[i - 1] = square(basis[i]) ^ basis[i]
    return tuple(basis)


def subspace(i, value):
    for _ in range(i):
        value = square(value) ^ value
    return value


@functools.cache
def subspace_columns(i):
    return tuple(subspace(i, 1 << bit) for bit in range(DEGREE))


def point(index):
    basis = cantor_basis()
    result = 0
    bit = 0
    while index:
        if index & 1:
            result ^= basis[bit]
        index >>= 1
        bit += 1
    return result
