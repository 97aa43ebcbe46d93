#!/usr/bin/env python3
import argparse
import functools
import random
import sys
from pathlib import Path

import afft_fft as fft
import afft_field as field
import afft_taylor as taylor
from afft_model import codeword_from_beats, encode, input_beats, output_beats, row_from_beats, twiddle_tables
from gen_rtl_package import PACKAGE, package_text
from gen_vectors import CASES, RANDOM_TABLE_ROWS, file_texts, random_tables, test_rows

ROW_BUDGET = 3344
CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def random_row(seed):
    generator = random.Random(seed)
    return [generator.getrandbits(64) for _ in range(taylor.COEFFICIENTS)]


# FIELD

@check
def moduli_irreducible(setup):
    internal = field.is_irreducible(field.INTERNAL_MODULUS)
    external = field.is_irreducible(field.EXTERNAL_MODULUS)
    return internal and external, f"internal {internal}, external {external}"


@check
def beta_smallest_root(setup):
    beta = field.beta()
    roots = field.conjugates(beta)
    ok = field.external_modulus_at(beta) == 0 and len(set(roots)) == 64 and beta == min(roots)
    ok = ok and all(field.external_modulus_at(root) == 0 for root in roots[:4])
    return ok, f"beta = {beta:#018x}"


@check
def conversion_matrices_inverse(setup):
    forward = field.external_to_internal_columns()
    backward = field.internal_to_external_columns()
    ok = all(field.apply_columns(backward, field.apply_columns(forward, 1 << bit)) == 1 << bit for bit in range(64))
    ok = ok and all(field.apply_columns(forward, field.apply_columns(backward, 1 << bit)) == 1 << bit for bit in range(64))
    return ok, "both products are the identity" if ok else "not inverse"


@check
def conversion_is_isomorphism(setup):
    generator = random.Random(11)
    failures = 0
    for _ in range(1000):
        a = generator.getrandbits(64)
        b = generator.getrandbits(64)
        product = field.to_internal(field.external_multiply(a, b))
        failures += product != field.multiply(field.to_internal(a), field.to_internal(b))
        failures += field.to_external(field.to_internal(a)) != a
    failures += field.to_internal(1) != 1
    return failures == 0, f"1000 random products, {failures} mismatches"


@check
def cantor_basis(setup):
    basis = field.cantor_basis()
    ok = basis[0] == 1 and field.rank(basis[:12]) == 12 and field.trace(basis[63]) == 1
    return ok, f"v63 = {basis[63]:#018x}, v0 = {basis[0]:#x}, rank of v0..v11 = {field.rank(basis[:12])}, v10 = {basis[10]:#018x}, v11 = {basis[11]:#018x}"


@check
def subspace_polynomials(setup):
    basis = field.cantor_basis()
    generator = random.Random(12)
    failures = 0
    for i in range(12):
        failures += field.subspace(i, basis[i]) != 1
        failures += sum(field.subspace(i, basis[j]) != 0 for j in range(i))
        failures += sum(field.subspace(i, basis[level]) != basis[level - i] for level in range(i + 1, 12))
        for _ in range(20):
            value = generator.getrandbits(64)
            failures += field.apply_columns(field.subspace_columns(i), value) != field.subspace(i, value)
    return failures == 0, f"s0..s11 as linear maps, {failures} mismatches"


# TAYLOR ENGINE

@functools.cache
def unit_rows():
    # A row of 1,024-bit masks runs every unit vector at once, since every step is an XOR
    return [1 << n for n in range(taylor.COEFFICIENTS)]


@check
def taylor_reference(setup):
    ok = all(taylor.expand_reference(taylor.convert_reference(random_row(seed))) == random_row(seed) for seed in (21, 22))
    return ok, "sum of d_m X_m gives back the row"


@check
def taylor_levels(setup):
    ok = taylor.convert_by_levels(unit_rows()) == taylor.convert_reference(unit_rows())
    return ok, "15 levels against the reference on all 1,024 unit vectors"


@check
def taylor_schedule(setup):
    failures = []
    if taylor.run_engine(unit_rows(), setup.fill)[0] != taylor.convert_reference(unit_rows()):
        failures.append("unit vectors")
    for seed in (31, 32, 33):
        if taylor.run_engine(random_row(seed), setup.fill)[0] != taylor.convert_reference(random_row(seed)):
            failures.append(f"seed {seed}")
    return not failures, "12 passes against the reference on all 1,024 unit vectors and 3 random rows" + (f", failed {failures}" if failures else "")


@check
def taylor_access(setup):
    _, records = taylor.run_engine(unit_rows(), setup.fill)
    problems = []
    words = list(range(taylor.WORDS))
    for number, (reads, writes) in enumerate(records, start=1):
        if sorted(address for _, address in reads) != words or [cycle for cycle, _ in reads] != words:
            problems.append(f"pass {number} reads")
        if sorted(address for _, address in writes) != words:
            problems.append(f"pass {number} writes")
        if number < len(records):
            latency = {address: cycle for cycle, address in writes}
            if any(latency[address] != cycle + setup.fill for cycle, address in reads):
                problems.append(f"pass {number} write latency")
    sends = [cycle for cycle, _ in records[-1][1]]
    if sends != list(range(sends[0], sends[0] + taylor.WORDS)):
        problems.append("pass 12 output not contiguous")
    return not problems, f"{len(records)} passes read and write each of the 256 words once" + (f", failed {problems}" if problems else "")


@check
def taylor_cycles(setup):
    _, records = taylor.run_engine(unit_rows(), setup.fill)
    per_pass = [taylor.pass_cycles(reads, writes) for reads, writes in records[:-1]]
    last_send = max(cycle for cycle, _ in records[-1][1])
    per_row = taylor.row_cycles(setup.fill)
    problems = taylor.engine_timeline(records, setup.fill)
    ok = per_pass == [taylor.WORDS + setup.fill] * len(per_pass) and per_row <= ROW_BUDGET and not problems
    detail = f"fill {setup.fill}: passes 1-11 {per_pass[0]} cycles each, pass 12 last word out in cycle {last_send}, row {per_row} of {ROW_BUDGET}"
    return ok, detail + (f", {problems[:3]}" if problems else ", SRAM replay of two rows clean")


@check
def taylor_group(setup):
    failures = 0
    for q in range(taylor.GROUP):
        unit = [0] * taylor.COEFFICIENTS
        unit[q] = 1
        expected = taylor.convert_reference(unit)[:taylor.GROUP]
        failures += [mask >> q & 1 for mask in taylor.taylor_group()] != expected
    return failures == 0, "TAYLOR_GROUP equals the reference on 16 coefficients"


# FFT

@functools.cache
def fft_rows():
    return {"f(x)=x": [0, 1] + [0] * 1022, "f(x)=1": [1] + [0] * 1023, "random seed 41": random_row(41), "random seed 42": random_row(42)}


@functools.cache
def fft_runs(setup):
    runs = {}
    for name, row in fft_rows().items():
        converted = taylor.convert_reference(row)
        runs[name] = [fft.run_coset(converted, setup.tables[coset], setup.columns) for coset in range(fft.COSETS)]
    return runs


@check
def twiddle_table(setup):
    failures = 0
    for coset in range(fft.COSETS):
        table = setup.tables[coset]
        failures += len(table) != fft.TABLE_ENTRIES
        for stage in range(fft.STAGES):
            for index in range(0, fft.POINTS, 1 << (stage + 1)):
                expected = field.subspace(stage, fft.coset_offset(coset) ^ field.point(index))
                failures += fft.twiddle(table, stage, index) != expected
    return failures == 0, f"55 entries per coset, every twiddle equals s_i(a(c) + p(a)), {failures} mismatches"


@check
def bank_mapping(setup):
    conflicts = [text for runs in fft_runs(setup).values() for _, report in runs for text in report["conflicts"]]
    bijective = fft.placement_is_bijective(setup.columns)
    detail = "load, butterfly read, butterfly write and drain cycles hit distinct banks"
    return bijective and not conflicts, detail + (f", {len(conflicts)} conflicts, first: {conflicts[0]}" if conflicts else "")


@check
def fft_hazards(setup):
    reports = [report for runs in fft_runs(setup).values() for _, report in runs]
    hazards = [text for report in reports for text in report["hazards"]]
    distances = {key: min(report["distances"][key] for report in reports) for key in reports[0]["distances"]}
    ok = not hazards and all(distance >= 1 for distance in distances.values())
    cycles = reports[0]["cycles"]
    detail = f"latency {fft.LATENCY}, minimum write-to-read distance {distances}, partition {cycles} cycles"
    return ok, detail + (f", {len(hazards)} hazards, first: {hazards[0]}" if hazards else "")


@check
def fft_against_direct(setup):
    points = [field.point(k) for k in range(fft.COSETS * fft.POINTS)]
    failures = []
    for name, row in fft_rows().items():
        symbols = [value for symbols, _ in fft_runs(setup)[name] for value in symbols]
        if symbols != fft.evaluate_direct(row, points):
            failures.append(name)
    x_symbols = [value for symbols, _ in fft_runs(setup)["f(x)=x"] for value in symbols]
    basis = field.cantor_basis()
    if x_symbols[1024] != basis[10] or x_symbols[2048] != basis[11]:
        failures.append("coset offsets")
    return not failures, "4,096 points for f(x)=x, f(x)=1 and two random rows; f(x)=x gives v10 at 1024" + (f", failed {failures}" if failures else "")


# RANDOM TWIDDLE TABLES

def plain_fft(coefficients, table):
    # Every butterfly of a stage in index order, with no banks, pipeline or schedule
    values = list(coefficients)
    for stage in reversed(range(fft.STAGES)):
        for a in range(fft.POINTS):
            if a >> stage & 1:
                continue
            b = a | 1 << stage
            values[a] ^= field.multiply(fft.twiddle(table, stage, a), values[b])
            values[b] ^= values[a]
    return values


@check
def random_table_codewords(setup):
    tables = random_tables()
    rows = test_rows()
    failures = []
    for index in RANDOM_TABLE_ROWS:
        row = rows[index][1]
        converted = taylor.convert_reference([field.to_internal(value) for value in row])
        if index == RANDOM_TABLE_ROWS[0] and plain_fft(converted, setup.tables[1]) != fft.run_coset(converted, setup.tables[1], setup.columns)[0]:
            failures.append("plain FFT against the schedule, standard table")
        expected = [field.to_external(value) for coset in range(fft.COSETS) for value in plain_fft(converted, tables[coset])]
        codeword = encode(row, tables)
        if codeword != expected:
            failures.append(f"row {index}")
        if any(ours == theirs for ours, theirs in zip(codeword, encode(row, setup.tables))):
            failures.append(f"row {index} shares a symbol with its standard codeword")
    detail = f"rows {RANDOM_TABLE_ROWS} with random tables, the hardware schedule against a plain FFT"
    return not failures, detail + (f", failed {failures}" if failures else "")


# WHOLE TILE AND GENERATED FILES

@check
def tile_model(setup):
    failures = []
    codeword = encode([0, 1] + [0] * 1022, setup.tables)
    if codeword != [field.to_external(field.point(k)) for k in range(4096)]:
        failures.append("f(x)=x")
    if encode([1] + [0] * 1023, setup.tables) != [1] * 4096:
        failures.append("f(x)=1")
    row = random_row(51)
    if row_from_beats(input_beats(row)) != row or codeword_from_beats(output_beats(codeword)) != codeword:
        failures.append("beat packing")
    if input_beats(row)[1] & ((1 << 64) - 1) != row[4] or output_beats(codeword)[0] >> 448 & ((1 << 64) - 1) != codeword[3073]:
        failures.append("lane order")
    return not failures, "external codewords of f(x)=x and f(x)=1, beat packing" + (f", failed {failures}" if failures else "")


@check
def package_current(setup):
    if not PACKAGE.exists():
        return False, f"{PACKAGE.name} missing"
    return PACKAGE.read_text() == package_text(), f"rtl/{PACKAGE.name} matches the generator"


@check
def vectors_current(setup):
    stale = []
    for name, lines in file_texts().items():
        path = CASES / name
        if not path.exists() or path.read_text() != "\n".join(lines) + "\n":
            stale.append(name)
    return not stale, "tests/cases files match the generator" + (f", stale or missing {stale}" if stale else "")


class Setup:
    def __init__(self, fault, fill):
        self.fill = fill
        self.columns = list(fft.BANK_COLUMNS)
        self.tables = twiddle_tables()
        if fault == "bank":
            self.columns[7] = self.columns[0]
        elif fault == "twiddle":
            self.tables[1][12] ^= 1
        self.columns = tuple(self.columns)
        self.tables = tuple(tuple(table) for table in self.tables)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=("bank", "twiddle"), help="corrupt one input to show that the checks fail")
    parser.add_argument("--fill", type=int, default=taylor.FILL)
    arguments = parser.parse_args()
    setup = Setup(arguments.fault, arguments.fill)
    if arguments.fault:
        print(f"fault injected: {arguments.fault}")

    failed = 0
    for function in CHECKS:
        try:
            ok, detail = function(setup)
        except Exception as error:
            ok, detail = False, f"{type(error).__name__}: {error}"
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {function.__name__}: {detail}")
    print(f"{len(CHECKS) - failed} of {len(CHECKS)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
