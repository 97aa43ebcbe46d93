from afft_fft import COSETS, POINTS, run_coset, twiddle_table
from afft_field import to_external, to_internal
from afft_taylor import COEFFICIENTS, run_engine

SYMBOL_BITS = 64
INPUT_BEATS = COEFFICIENTS // 4
OUTPUT_BEATS = POINTS // 2
CODEWORD_SYMBOLS = COSETS * POINTS


def twiddle_tables():
    return [twiddle_table(coset) for coset in range(COSETS)]


def encode(row, tables=None):
    # External-basis row in, external-basis codeword out, through the hardware's own schedule
    if tables is None:
        tables = twiddle_tables()
    converted, _ = run_engine([to_internal(value) for value in row])
    codeword = []
    for coset in range(COSETS):
        symbols, _ = run_coset(converted, tables[coset])
        codeword += [to_external(value) for value in symbols]
    return codeword


# STREAM BEATS

def input_beats(row):
    beats = []
    for beat in range(INPUT_BEATS):
        data = 0
        for lane in range(4):
            data |= row[4 * beat + lane] << (SYMBOL_BITS * lane)
        beats.append(data)
    return beats


def row_from_beats(beats):
    mask = (1 << SYMBOL_BITS) - 1
    return [beat >> (SYMBOL_BITS * lane) & mask for beat in beats for lane in range(4)]


def output_beats(codeword):
    beats = []
    for beat in range(OUTPUT_BEATS):
        data = 0
        for coset in range(COSETS):
            even = codeword[POINTS * coset + 2 * beat]
            odd = codeword[POINTS * coset + 2 * beat + 1]
            data |= even << (128 * coset) | odd << (128 * coset + SYMBOL_BITS)
        beats.append(data)
    return beats


def codeword_from_beats(beats):
    mask = (1 << SYMBOL_BITS) - 1
    codeword = [0] * CODEWORD_SYMBOLS
    for beat, data in enumerate(beats):
        for coset in range(COSETS):
            codeword[POINTS * coset + 2 * beat] = data >> (128 * coset) & mask
            codeword[POINTS * coset + 2 * beat + 1] = data >> (128 * coset + SYMBOL_BITS) & mask
    return codeword
