import functools

from afft_field import clmul

COEFFICIENTS = 1024
WORDS = 256
LANES = 4
GROUP = 16
FILL = 4  # read issue to write: SRAM read 1, two register stages, write register 1

# passes 1 to 11 as L(t, B), then the four levels fused into pass 12
STREAM_PASSES = ((256, 2), (256, 1), (2, 256), (16, 8), (16, 4), (16, 2), (16, 1), (4, 32), (4, 16), (2, 64), (2, 16))
GROUP_LEVELS = ((4, 2), (4, 1), (2, 4), (2, 1))


# REFERENCE CONVERSION

@functools.cache
def subspace_basis():
    # X_m = product of s_b^(m_b) as GF(2) polynomials in x, s_b itself having GF(2) coefficients
    subspace = [0b10]
    while len(subspace) < 10:
        subspace.append(clmul(subspace[-1], subspace[-1]) ^ subspace[-1])
    basis = [1]
    for m in range(1, COEFFICIENTS):
        top = m.bit_length() - 1
        basis.append(clmul(basis[m ^ (1 << top)], subspace[top]))
    return tuple(basis)


@functools.cache
def lower_terms():
    terms = []
    for m, poly in enumerate(subspace_basis()):
        assert poly.bit_length() - 1 == m
        terms.append(tuple(n for n in range(m) if poly >> n & 1))
    return tuple(terms)


def convert_reference(row):
    # Back substitution on the unitriangular change of basis, highest degree first
    remainder = list(row)
    result = [0] * COEFFICIENTS
    for m in reversed(range(COEFFICIENTS)):
        value = remainder[m]
        result[m] = value
        if value:
            for n in lower_terms()[m]:
                remainder[n] ^= value
    return result


def expand_reference(coefficients):
    row = [0] * COEFFICIENTS
    for m, value in enumerate(coefficients):
        if value:
            row[m] ^= value
            for n in lower_terms()[m]:
                row[n] ^= value
    return row


# TAYLOR LEVELS IN CLOSED FORM

def apply_level(row, t, size):
    row = list(row)
    block = 2 * t * size
    for start in range(0, len(row), block):
        for source in range(2 * t - 1, t - 1, -1):
            target = source - t + 1
            for k in range(size):
                row[start + target * size + k] ^= row[start + source * size + k]
    return row


def convert_by_levels(row):
    for t, size in STREAM_PASSES + GROUP_LEVELS:
        row = apply_level(row, t, size)
    return row


@functools.cache
def taylor_group():
    # Row r of the pass-12 network as a 16-bit mask of input coefficients
    masks = [1 << q for q in range(GROUP)]
    for t, size in GROUP_LEVELS:
        masks = apply_level(masks, t, size)
    return tuple(masks)


def convert_group(coefficients):
    result = []
    for mask in taylor_group():
        value = 0
        for q in range(GROUP):
            if mask >> q & 1:
                value ^= coefficients[q]
        result.append(value)
    return result


# ENGINE SCHEDULE

def xor_words(a, b):
    return tuple(x ^ y for x, y in zip(a, b))


def shift_word(high, low, size):
    # Lane l takes lane l - size of high, or lane l - size + 4 of low below size
    lanes = []
    for lane in range(LANES):
        if lane >= size:
            lanes.append(high[lane - size] if high is not None else 0)
        else:
            lanes.append(low[lane - size + LANES] if low is not None else 0)
    return tuple(lanes)


def run_stream_pass(source, t, size, fill=FILL):
    target = [None] * WORDS
    reads = []
    writes = []

    def read(address):
        reads.append((len(reads), address))
        return source[address]

    def write(address, word):
        writes.append((reads[-1][0] + fill, address))
        target[address] = word

    if size >= LANES:
        chunk = size // LANES
        for block in range(0, WORDS, 2 * t * chunk):
            for offset in range(chunk):
                def address(u):
                    return block + u * chunk + offset

                prev = read(address(2 * t - 1))
                write(address(2 * t - 1), prev)
                saved = xor_words(read(address(t)), prev)
                write(address(t), saved)
                for k in range(1, t - 1):
                    prev = read(address(2 * t - 1 - k))
                    write(address(2 * t - 1 - k), prev)
                    write(address(t - k), xor_words(read(address(t - k)), prev))
                write(address(1), xor_words(read(address(1)), saved))
                write(address(0), read(address(0)))
    else:
        half = t * size // LANES
        for block in range(0, WORDS, 2 * half):
            prev = read(block + 2 * half - 1)
            write(block + 2 * half - 1, prev)
            saved = xor_words(read(block + half), shift_word(None, prev, size))
            write(block + half, saved)
            for w in range(half - 1, 1, -1):
                current = read(block + w + half - 1)
                write(block + w + half - 1, current)
                write(block + w, xor_words(read(block + w), shift_word(prev, current, size)))
                prev = current
            write(block + 1, xor_words(read(block + 1), shift_word(prev, saved, size)))
            write(block, xor_words(read(block), shift_word(saved, None, size)))

    return target, reads, writes


def run_group_pass(source, fill=FILL):
    # Word 4g+m leaves in cycle 4g + 3 + fill + m, so the broadcast is 256 consecutive cycles
    output = []
    reads = []
    sends = []
    for group in range(WORDS * LANES // GROUP):
        coefficients = []
        for m in range(GROUP // LANES):
            address = group * GROUP // LANES + m
            reads.append((address, address))
            coefficients.extend(source[address])
        result = convert_group(coefficients)
        for m in range(GROUP // LANES):
            address = group * GROUP // LANES + m
            sends.append((group * GROUP // LANES + 3 + fill + m, address))
            output.append(tuple(result[LANES * m:LANES * m + LANES]))
    return output, reads, sends


def to_words(row):
    return [tuple(row[LANES * w:LANES * w + LANES]) for w in range(WORDS)]


def from_words(words):
    return [value for word in words for value in word]


def run_engine(row, fill=FILL):
    words = to_words(row)
    records = []
    for t, size in STREAM_PASSES:
        words, reads, writes = run_stream_pass(words, t, size, fill)
        records.append((reads, writes))
    words, reads, sends = run_group_pass(words, fill)
    records.append((reads, sends))
    return from_words(words), records


def pass_cycles(reads, writes):
    return max(cycle for cycle, _ in writes + reads) + 1


def row_cycles(fill=FILL):
    # Passes of one row are serial: a pass reads the SRAM that the previous pass has just written
    return (len(STREAM_PASSES) + 1) * (WORDS + fill)


def engine_timeline(records, fill=FILL, rows=2):
    # Place the passes of consecutive rows back to back and replay every intermediate SRAM access.
    # Each word read must carry the previous pass of the same row, and no SRAM sees two accesses in a cycle.
    slot = WORDS + fill
    passes = len(records)
    events = {}
    for row in range(rows):
        for number, (reads, writes) in enumerate(records, start=1):
            start = (row * passes + number - 1) * slot
            source = (number % 2) if number > 1 else None
            target = ((number - 1) % 2) if number < passes else None
            if source is not None:
                for cycle, address in reads:
                    events.setdefault((source, start + cycle), []).append(("read", address, row, number))
            if target is not None:
                for cycle, address in writes:
                    events.setdefault((target, start + cycle), []).append(("write", address, row, number))
    problems = []
    contents = [dict(), dict()]
    for (memory, cycle) in sorted(events, key=lambda key: (key[1], key[0])):
        accesses = events[(memory, cycle)]
        if len(accesses) > 1:
            problems.append(f"intermediate{memory} has {len(accesses)} accesses in cycle {cycle}")
        for kind, address, row, number in accesses:
            if kind == "write":
                contents[memory][address] = (row, number)
            elif contents[memory].get(address) != (row, number - 1):
                problems.append(f"row {row} pass {number} reads intermediate{memory} word {address} holding {contents[memory].get(address)}")
    return problems
