import numpy as np

from afft_field import cantor_basis, lane_multiply, lane_tables, multiply, point, subspace

STAGES = 10
POINTS = 1 << STAGES
COSETS = 4
BANKS = 8
BUTTERFLIES = 2
LATENCY = 6  # butterfly read to write-back
LOAD_LANES = 4
DRAIN_LANES = 2
TABLE_ENTRIES = 55
BANK_COLUMNS = (0b001, 0b010, 0b100, 0b011, 0b101, 0b110, 0b111, 0b011, 0b101, 0b110)


# DOMAIN AND TWIDDLES

def coset_offset(coset):
    basis = cantor_basis()
    return (basis[10] if coset & 1 else 0) ^ (basis[11] if coset & 2 else 0)


def table_base(stage):
    return 10 * stage - stage * (stage - 1) // 2


def twiddle_table(coset):
    basis = cantor_basis()
    table = [0] * TABLE_ENTRIES
    for stage in range(STAGES):
        table[table_base(stage)] = subspace(stage, coset_offset(coset))
        for level in range(stage + 1, STAGES):
            table[table_base(stage) + level - stage] = subspace(stage, basis[level])
    return table


def twiddle(table, stage, index):
    value = table[table_base(stage)]
    for level in range(stage + 1, STAGES):
        if index >> level & 1:
            value ^= table[table_base(stage) + level - stage]
    return value


# BANK MAPPING AND ORDER

def bank(index, columns=BANK_COLUMNS):
    result = 0
    for bit in range(STAGES):
        if index >> bit & 1:
            result ^= columns[bit]
    return result


def bank_address(index):
    return index >> 3


def stage_cycles(stage):
    # Cycle q runs butterflies 2q and 2q+1; a butterfly's number is its index a with bit `stage` removed
    low_mask = (1 << stage) - 1
    for cycle in range(POINTS // 2 // BUTTERFLIES):
        pairs = []
        for number in range(BUTTERFLIES * cycle, BUTTERFLIES * cycle + BUTTERFLIES):
            a = ((number >> stage) << (stage + 1)) | (number & low_mask)
            pairs.append((a, a | 1 << stage))
        yield pairs


# PARTITION, CYCLE BY CYCLE

def run_coset(coefficients, table, columns=BANK_COLUMNS, latency=LATENCY):
    # Load, FFT and drain back to back. A read sees only writes of earlier cycles, as in the 1R1W register file.
    memory = [[None] * (POINTS // BANKS) for _ in range(BANKS)]
    last_write = {}
    pending = {}
    conflicts = []
    hazards = []
    distances = {"load to fft": None, "stage to stage": None, "fft to drain": None}

    def location(index):
        return bank(index, columns), bank_address(index)

    def commit(cycle):
        for due in sorted(c for c in pending if c < cycle):
            for place, value in pending.pop(due):
                memory[place[0]][place[1]] = value
                last_write[place] = due

    def write_now(cycle, index, value):
        place = location(index)
        memory[place[0]][place[1]] = value
        last_write[place] = cycle

    def read(cycle, index, boundary):
        place = location(index)
        if any(place in [p for p, _ in pending[due]] for due in pending):
            hazards.append(f"cycle {cycle} reads index {index} before its write")
        distance = cycle - last_write[place]
        if distances[boundary] is None or distance < distances[boundary]:
            distances[boundary] = distance
        return memory[place[0]][place[1]]

    def check_banks(cycle, kind, indices):
        banks = [bank(index, columns) for index in indices]
        if len(set(banks)) != len(banks):
            conflicts.append(f"{kind} cycle {cycle} indices {indices} banks {banks}")

    # load
    cycle = 0
    for beat in range(POINTS // LOAD_LANES):
        indices = list(range(LOAD_LANES * beat, LOAD_LANES * beat + LOAD_LANES))
        check_banks(cycle, "load", indices)
        for index in indices:
            write_now(cycle, index, coefficients[index])
        cycle += 1

    # fft
    for stage in reversed(range(STAGES)):
        boundary = "load to fft" if stage == STAGES - 1 else "stage to stage"
        for pairs in stage_cycles(stage):
            commit(cycle)
            indices = [index for pair in pairs for index in pair]
            check_banks(cycle, "butterfly read", indices)
            check_banks(cycle + latency, "butterfly write", indices)
            writes = []
            for a, b in pairs:
                low = read(cycle, a, boundary)
                high = read(cycle, b, boundary)
                low ^= multiply(twiddle(table, stage, a), high)
                high ^= low
                writes += [(location(a), low), (location(b), high)]
            pending.setdefault(cycle + latency, []).extend(writes)
            cycle += 1

    # drain
    symbols = []
    for beat in range(POINTS // DRAIN_LANES):
        commit(cycle)
        indices = list(range(DRAIN_LANES * beat, DRAIN_LANES * beat + DRAIN_LANES))
        check_banks(cycle, "drain", indices)
        symbols += [read(cycle, index, "fft to drain") for index in indices]
        cycle += 1

    return symbols, {"conflicts": conflicts, "hazards": hazards, "distances": distances, "cycles": cycle}


def placement_is_bijective(columns=BANK_COLUMNS):
    places = {(bank(index, columns), bank_address(index)) for index in range(POINTS)}
    return len(places) == POINTS


# DIRECT EVALUATION

def evaluate_direct(row, points=None):
    # Horner in the monomial basis at every codeword point, vectorized over the points
    if points is None:
        points = [point(k) for k in range(COSETS * POINTS)]
    tables = lane_tables(points)
    accumulator = np.zeros(len(points), dtype=np.uint64)
    for coefficient in reversed(row):
        accumulator = lane_multiply(tables, accumulator) ^ np.uint64(coefficient)
    return [int(value) for value in accumulator]
