from collections import namedtuple
from dataclasses import dataclass
from fractions import Fraction

from fp32 import CANONICAL_NAN, bf16_to_fp32, fp32_add, fp32_mul, int_to_fp32

ROWS = 12
SLICES = 4
SLICE_LENGTH = 1024
K = SLICES * SLICE_LENGTH
GROUPS = 256
BLOCK_GROUPS = 32
BLOCKS = GROUPS // BLOCK_GROUPS
SMALL_EXPONENT = 8

SLICE_FIELD = 16 * ROWS
SCALE_FIELD = ROWS // 2

ActBeat = namedtuple("ActBeat", "first tag data")
WeightBeat = namedtuple("WeightBeat", "first last tag scale data")


@dataclass
class Vector:
    tag: int
    activations: list
    weights: list
    scales: list

    @property
    def row_blocks(self):
        return len(self.weights) // ROWS


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bf16_exponent(code):
    return (code >> 7) & 0xFF


def bf16_magnitude(code):
    return Fraction(128 + (code & 0x7F)) * Fraction(2) ** (bf16_exponent(code) - 134)


def round_fp32(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    significand = round(value / Fraction(2) ** (exponent - 23))
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    assert 1 <= exponent + 127 <= 254
    return (exponent + 127) << 23 | (significand & 0x7FFFFF)


def round_half_even(magnitude, shift):
    if shift >= 0:
        return magnitude << shift
    drop = -shift
    integer = magnitude >> drop
    remainder = magnitude - (integer << drop)
    half = 1 << (drop - 1)
    if remainder > half or (remainder == half and integer & 1):
        integer += 1
    return integer


# activation scale

def slice_absmax(codes):
    absmax = 0
    special = False
    for code in codes:
        exponent = bf16_exponent(code)
        if exponent == 0xFF:
            special = True
        elif exponent:
            absmax = max(absmax, code & 0x7FFF)
    return absmax, special


def quantize_factor(absmax):
    return round_fp32(127 / bf16_magnitude(absmax))


def dequantize_factor(absmax):
    return round_fp32(bf16_magnitude(absmax) / 127)


def slice_factors(absmax, special):
    if special:
        return 0, CANONICAL_NAN
    if bf16_exponent(absmax) < SMALL_EXPONENT:
        return 0, 0
    return quantize_factor(absmax), dequantize_factor(absmax)


def factor_table():
    # per absmax mantissa: unbiased exponent and fraction of 127/x and x/127 for x = 1.mantissa
    table = []
    for mantissa in range(128):
        x = Fraction(128 + mantissa, 128)
        quantize_bits = round_fp32(127 / x)
        dequantize_bits = round_fp32(x / 127)
        table.append(((quantize_bits >> 23) - 127, quantize_bits & 0x7FFFFF,
                      (dequantize_bits >> 23) - 127, dequantize_bits & 0x7FFFFF))
    return table


FACTOR_TABLE = factor_table()


def table_factors(absmax):
    quantize_exponent, quantize_fraction, dequantize_exponent, dequantize_fraction = FACTOR_TABLE[absmax & 0x7F]
    exponent = bf16_exponent(absmax)
    quantize_bits = (254 - exponent + quantize_exponent) << 23 | quantize_fraction
    dequantize_bits = (exponent + dequantize_exponent) << 23 | dequantize_fraction
    return quantize_bits, dequantize_bits


def quantize(code, factor):
    exponent = bf16_exponent(code)
    if factor == 0 or exponent in (0, 0xFF):
        return 0
    magnitude = (128 + (code & 0x7F)) * (0x800000 | (factor & 0x7FFFFF))
    level = min(round_half_even(magnitude, exponent + (factor >> 23) - 284), 127)
    return -level if code & 0x8000 else level


# tables and lookup

def table_word(levels):
    word = 0
    for k in range(8):
        x = 8 + k
        total = sum(levels[i] if x >> i & 1 else -levels[i] for i in range(4))
        word |= (total & 0x7FF) << (11 * k)
    return word | (sum(levels) & 0x3FF) << 88


def table_entries(word):
    entries = [signed(word >> (11 * k), 11) for k in range(8)]
    return entries, signed(word >> 88, 10)


def lookup(entries, x):
    if x & 8:
        return entries[x & 7]
    return -entries[~x & 7]


def group_dot(entries, group_sum, field):
    s0 = lookup(entries, field & 0xF)
    s1 = lookup(entries, field >> 4 & 0xF)
    s2 = lookup(entries, field >> 8 & 0xF)
    s3 = lookup(entries, field >> 12 & 0xF)
    total = s0 + 2 * s1 + 4 * s2 - 8 * s3 - group_sum
    assert total & 1 == 0
    return total >> 1


SPREAD = [[sum((code >> plane & 1) << (4 * plane + i) for plane in range(4)) for code in range(16)] for i in range(4)]


def weight_field(weights):
    return SPREAD[0][weights[0] & 15] | SPREAD[1][weights[1] & 15] | SPREAD[2][weights[2] & 15] | SPREAD[3][weights[3] & 15]


# front end

class LoadedVector:
    def __init__(self, tag, codes):
        self.tag = tag
        self.factors = []
        self.levels = []
        self.tables = []
        for s in range(SLICES):
            part = codes[SLICE_LENGTH * s:SLICE_LENGTH * (s + 1)]
            factors = slice_factors(*slice_absmax(part))
            levels = [quantize(code, factors[0]) for code in part]
            words = [table_word(levels[4 * g:4 * g + 4]) for g in range(GROUPS)]
            self.factors.append(factors)
            self.levels.append(levels)
            self.tables.append([table_entries(word) for word in words])


# slice and top

def slice_partials(loaded, slice_index, beats):
    tables = loaded.tables[slice_index]
    data_shift = SLICE_FIELD * slice_index
    scale_shift = SCALE_FIELD * slice_index
    block_sums = [0] * ROWS
    accumulators = [0] * ROWS
    scale_string = 0

    for group, beat in enumerate(beats):
        entries, group_sum = tables[group]
        fields = beat.data >> data_shift
        for row in range(ROWS):
            block_sums[row] += group_dot(entries, group_sum, fields >> (16 * row) & 0xFFFF)

        beat_index = group % BLOCK_GROUPS
        scale_bits = beat.scale >> scale_shift & ((1 << SCALE_FIELD) - 1)
        scale_string |= scale_bits << (SCALE_FIELD * beat_index)
        if beat_index < BLOCK_GROUPS - 1:
            continue

        for row in range(ROWS):
            assert -(1 << 18) <= block_sums[row] < 1 << 18
            scale = bf16_to_fp32(scale_string >> (16 * row) & 0xFFFF)
            product = fp32_mul(int_to_fp32(block_sums[row]), scale)
            if group == BLOCK_GROUPS - 1:
                accumulators[row] = product
            else:
                accumulators[row] = fp32_add(accumulators[row], product)
        block_sums = [0] * ROWS
        scale_string = 0

    factor = loaded.factors[slice_index][1]
    return [fp32_mul(accumulator, factor) for accumulator in accumulators]


def row_block_results(loaded, beats):
    partials = [slice_partials(loaded, s, beats) for s in range(SLICES)]
    results = []
    for row in range(ROWS):
        low = fp32_add(partials[0][row], partials[1][row])
        high = fp32_add(partials[2][row], partials[3][row])
        results.append(fp32_add(low, high))
    return results


def result_word(tag, row, value):
    return tag << 56 | row << 32 | value


def split_vectors(beats):
    vectors = []
    for beat in beats:
        if beat.first:
            vectors.append((beat.tag, []))
        vectors[-1][1].append(beat)
    return vectors


def run_stream(act_beats, weight_beats):
    loaded = []
    for tag, beats in split_vectors(act_beats):
        assert len(beats) == GROUPS
        codes = [0] * K
        for j, beat in enumerate(beats):
            for s in range(SLICES):
                for i in range(4):
                    codes[SLICE_LENGTH * s + 4 * j + i] = beat.data >> (16 * (4 * s + i)) & 0xFFFF
        loaded.append(LoadedVector(tag, codes))

    words = []
    weight_vectors = split_vectors(weight_beats)
    assert len(weight_vectors) == len(loaded)
    for activation, (tag, beats) in zip(loaded, weight_vectors):
        assert activation.tag == tag
        assert len(beats) % GROUPS == 0
        blocks = len(beats) // GROUPS
        for block in range(blocks):
            block_beats = beats[GROUPS * block:GROUPS * (block + 1)]
            assert all(beat.last == (block == blocks - 1) for beat in block_beats)
            for row, value in enumerate(row_block_results(activation, block_beats)):
                words.append(result_word(tag, ROWS * block + row, value))
    return words


# packing

def act_beats(vector):
    beats = []
    codes = vector.activations
    for j in range(GROUPS):
        data = 0
        for s in range(SLICES):
            for i in range(4):
                data |= codes[SLICE_LENGTH * s + 4 * j + i] << (16 * (4 * s + i))
        beats.append(ActBeat(j == 0, vector.tag, data))
    return beats


def weight_beats(vector):
    beats = []
    blocks = vector.row_blocks
    for block in range(blocks):
        rows = range(ROWS * block, ROWS * (block + 1))
        for group in range(GROUPS):
            data = 0
            for s in range(SLICES):
                start = SLICE_LENGTH * s + 4 * group
                for r, row in enumerate(rows):
                    field = weight_field(vector.weights[row][start:start + 4])
                    data |= field << (SLICE_FIELD * s + 16 * r)

            scale = 0
            beat_index = group % BLOCK_GROUPS
            for s in range(SLICES):
                column = BLOCKS * s + group // BLOCK_GROUPS
                string = 0
                for r, row in enumerate(rows):
                    string |= vector.scales[row][column] << (16 * r)
                scale_bits = string >> (SCALE_FIELD * beat_index) & ((1 << SCALE_FIELD) - 1)
                scale |= scale_bits << (SCALE_FIELD * s)

            first = block == 0 and group == 0
            beats.append(WeightBeat(first, block == blocks - 1, vector.tag, scale, data))
    return beats


def pack(vectors):
    activation_stream = []
    weight_stream = []
    for vector in vectors:
        activation_stream.extend(act_beats(vector))
        weight_stream.extend(weight_beats(vector))
    return activation_stream, weight_stream


def act_line(beat):
    return format(int(beat.first) << 264 | beat.tag << 256 | beat.data, "067x")


def weight_line(beat):
    value = beat.tag << 1060 | int(beat.last) << 1059 | int(beat.first) << 1058 | beat.scale << 1024 | beat.data
    return format(value, "0267x")


def result_line(word):
    return format(word, "016x")
