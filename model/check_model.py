#!/usr/bin/env python3
import argparse
import itertools
import random
import sys

import numpy as np

import gemv_model as model
import gen_cases
from fp32 import CANONICAL_NAN
from gemv_model import BLOCKS, GROUPS, ROWS, SLICE_LENGTH, SLICES

UNIT = 2.0 ** -24
ROUNDINGS = 11
GAMMA = ROUNDINGS * UNIT / (1 - ROUNDINGS * UNIT)
MIN_NORMAL = 2.0 ** -126
SMALL_ABSMAX = 2.0 ** -119
FP32_MAX = float(np.finfo(np.float32).max)
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000

failures = []


def fail(message):
    failures.append(message)
    if len(failures) <= 20:
        print("FAIL", message)


def bf16_values(codes):
    codes = np.asarray(codes, dtype=np.uint32)
    with np.errstate(invalid="ignore"):
        values = (codes << 16).view(np.float32).astype(np.float64)
    values[(codes & 0x7F80) == 0] = 0.0
    return values


def fp32_value(bits):
    return float(np.uint32(bits).view(np.float32))


def bit_array(numbers, length):
    raw = b"".join(number.to_bytes(length // 8, "little") for number in numbers)
    return np.unpackbits(np.frombuffer(raw, dtype=np.uint8), bitorder="little").reshape(len(numbers), length)


# factors over every absmax code

def check_factors():
    codes = np.arange(1 << 15, dtype=np.uint32)
    values = bf16_values(codes)
    checked = 0
    for code in range(0x7F80):
        value = values[code]
        factors = model.slice_factors(code, False)
        if value < SMALL_ABSMAX:
            if factors != (0, 0):
                fail("absmax %04x: small absmax gives factors %08x %08x" % ((code,) + factors))
            continue
        expected = (int(np.float32(127.0 / value).view(np.uint32)), int(np.float32(value / 127.0).view(np.uint32)))
        if factors != expected or model.table_factors(code) != expected:
            fail("absmax %04x: factors %08x %08x, table %08x %08x, expected %08x %08x"
                 % ((code,) + factors + model.table_factors(code) + expected))
        checked += 1
    if model.slice_factors(0x7F7F, True) != (0, CANONICAL_NAN):
        fail("special slice factors")
    print("factors: %d absmax codes against numpy float32 division and the mantissa table" % checked)


# lookup and combine against the integer dot product

def check_groups():
    rng = random.Random(7)
    level_sets = [[127] * 4, [-127] * 4, [127, -127, 0, 1], [0] * 4]
    level_sets += [[rng.randrange(-127, 128) for _ in range(4)] for _ in range(4)]
    combinations = list(itertools.product(range(-8, 8), repeat=4))
    for levels in level_sets:
        word = model.table_word(levels)
        entries, group_sum = model.table_entries(word)
        if word >> 98:
            fail("table word wider than 98 bits for %s" % levels)
        for x in range(16):
            direct = sum(level if x >> i & 1 else -level for i, level in enumerate(levels))
            if model.lookup(entries, x) != direct:
                fail("lookup %s x=%d" % (levels, x))
        for weights in combinations:
            direct = sum(weight * level for weight, level in zip(weights, levels))
            if model.group_dot(entries, group_sum, model.weight_field(weights)) != direct:
                fail("group dot %s %s" % (levels, weights))
                break
    print("groups: %d level sets, all %d weight combinations each" % (len(level_sets), len(combinations)))


# stream packing, decoded from the bit positions of the port description

def unpack_check(vector, act_beats, weight_beats):
    bits = bit_array([beat.data for beat in act_beats], 256).reshape(GROUPS, SLICES, 4, 16)
    codes = (bits.astype(np.int64) << np.arange(16)).sum(axis=3).transpose(1, 0, 2).reshape(-1)
    if list(codes) != vector.activations:
        fail("tag %d: activation beats do not decode to the vector" % vector.tag)
    if [beat.first for beat in act_beats] != [True] + [False] * (GROUPS - 1):
        fail("tag %d: act_first placement" % vector.tag)

    blocks = vector.row_blocks
    bits = bit_array([beat.data for beat in weight_beats], 64 * ROWS).reshape(blocks, GROUPS, SLICES, ROWS, 4, 4)
    planes = bits.astype(np.int64) * np.array([1, 2, 4, -8]).reshape(4, 1)
    weights = planes.sum(axis=4).transpose(0, 3, 2, 1, 4).reshape(blocks * ROWS, -1)
    if not np.array_equal(weights, np.array(vector.weights)):
        fail("tag %d: weight beats do not decode to the matrix" % vector.tag)

    bits = bit_array([beat.scale for beat in weight_beats], 2 * ROWS).reshape(blocks, BLOCKS, 32, SLICES, ROWS // 2)
    strings = bits.transpose(0, 3, 1, 2, 4).reshape(blocks, SLICES, BLOCKS, ROWS, 16)
    scales = (strings.astype(np.int64) << np.arange(16)).sum(axis=4).transpose(0, 3, 1, 2).reshape(blocks * ROWS, -1)
    if not np.array_equal(scales, np.array(vector.scales)):
        fail("tag %d: scale sideband does not decode to the scales" % vector.tag)

    firsts = [beat.first for beat in weight_beats]
    lasts = [beat.last for beat in weight_beats]
    if firsts != [True] + [False] * (len(weight_beats) - 1):
        fail("tag %d: w_first placement" % vector.tag)
    if lasts != [False] * (GROUPS * (blocks - 1)) + [True] * GROUPS:
        fail("tag %d: w_last placement" % vector.tag)


# quantization and the float64 reference

def reference(vector):
    codes = np.array(vector.activations, dtype=np.uint32).reshape(SLICES, SLICE_LENGTH)
    values = bf16_values(codes)
    special = ((codes >> 7) & 0xFF == 0xFF).any(axis=1)
    loaded = model.LoadedVector(vector.tag, vector.activations)

    quantize = np.zeros(SLICES)
    dequantize = np.zeros(SLICES)
    for s in range(SLICES):
        absmax = np.abs(values[s][np.isfinite(values[s])]).max(initial=0.0)
        if special[s]:
            dequantize[s] = np.nan
        elif absmax >= SMALL_ABSMAX:
            quantize[s] = np.float32(127.0 / absmax)
            dequantize[s] = np.float32(absmax / 127.0)
        model_quantize, model_dequantize = loaded.factors[s]
        if model_quantize != int(np.float32(quantize[s]).view(np.uint32)):
            fail("tag %d slice %d: quantize factor %08x" % (vector.tag, s, model_quantize))
        if not (np.isnan(dequantize[s]) and model_dequantize == CANONICAL_NAN) and fp32_value(model_dequantize) != dequantize[s]:
            fail("tag %d slice %d: dequantize factor %08x" % (vector.tag, s, model_dequantize))

    with np.errstate(invalid="ignore"):
        levels = np.clip(np.rint(np.where(np.isfinite(values), values, 0.0) * quantize[:, None]), -127, 127)
    if not np.array_equal(levels.astype(np.int64), np.array(loaded.levels)):
        fail("tag %d: quantized activations differ" % vector.tag)

    weights = np.array(vector.weights, dtype=np.int64).reshape(-1, SLICES * BLOCKS, 128)
    block_sums = (weights * levels.astype(np.int64).reshape(SLICES * BLOCKS, 128)).sum(axis=2)
    scales = bf16_values(vector.scales)
    with np.errstate(invalid="ignore", over="ignore"):
        terms = (block_sums * scales).reshape(-1, SLICES, BLOCKS)
        partials = terms.sum(axis=2) * dequantize
        results = (partials[:, 0] + partials[:, 1]) + (partials[:, 2] + partials[:, 3])
        slice_bounds = np.abs(terms).sum(axis=2)
        bounds = (slice_bounds * np.abs(dequantize)).sum(axis=1)
    return results, bounds, slice_bounds.max(axis=1), dequantize


def compare(vector, words, counts):
    # A block term meets at most 11 roundings (block product, seven accumulator adds, dequantize multiply
    # and two adds across slices), so the relative bound is gamma_11 of the sum of term magnitudes. FTZ adds
    # up to 2^-126 per operation, and the 15 operations ahead of the dequantize multiply are scaled by dq.
    results, bounds, slice_bounds, dequantize = reference(vector)
    floor = MIN_NORMAL * ((15 * np.abs(dequantize) * (1 + GAMMA) + 1).sum() + 3) * (1 + GAMMA)
    for row, word in enumerate(words):
        where = "tag %d row %d" % (vector.tag, row)
        if word >> 56 != vector.tag or (word >> 32) & 0xFFFFFF != row:
            fail("%s: result word %016x has the wrong tag or row" % (where, word))
        bits = word & 0xFFFFFFFF
        value = fp32_value(bits)
        expected = results[row]

        if np.isnan(expected):
            counts["nan"] += 1
            if bits != CANONICAL_NAN:
                fail("%s: %08x, expected canonical NaN" % (where, bits))
            continue
        if np.isinf(expected):
            counts["inf"] += 1
            if bits != (POSITIVE_INFINITY if expected > 0 else NEGATIVE_INFINITY):
                fail("%s: %08x, expected %s" % (where, bits, expected))
            continue

        tolerance = GAMMA * bounds[row] + 2.0 ** -50 * bounds[row] + floor
        can_overflow = max(bounds[row], slice_bounds[row]) * (1 + GAMMA) + floor >= FP32_MAX
        if not np.isfinite(value):
            if not can_overflow:
                fail("%s: %08x, expected %.9g" % (where, bits, expected))
            elif np.isinf(value) and abs(expected) > FP32_MAX + tolerance and (value > 0) != (expected > 0):
                fail("%s: %08x, expected overflow of sign %+d" % (where, bits, np.sign(expected)))
            counts["overflow"] += 1
            continue
        if can_overflow and abs(expected) > FP32_MAX + tolerance:
            fail("%s: %08x, expected an overflow" % (where, bits))
        error = abs(value - expected)
        if error > tolerance:
            fail("%s: %.9g, expected %.9g, error %.3g above tolerance %.3g" % (where, value, expected, error, tolerance))
        if value == 0 and expected != 0:
            counts["flushed"] += 1
        counts["finite"] += 1
        if tolerance > 0:
            counts["ratio"] = max(counts["ratio"], error / tolerance)


def corrupt(vector, weight_stream):
    # flip the sign bit of a row 0 weight whose activation level is large, so the result must move
    loaded = model.LoadedVector(vector.tag, vector.activations)
    element = next(k for k, level in enumerate(loaded.levels[0]) if abs(level) >= 100)
    group, lane = divmod(element, 4)
    beat = weight_stream[group]
    weight_stream[group] = beat._replace(data=beat.data ^ 1 << (4 * 3 + lane))
    print("bad: weight %d of row 0 in tag %d flipped from %d" % (element, vector.tag, vector.weights[0][element]))


def check_case(name, bad):
    vectors = gen_cases.CASES[name]()
    act_stream, weight_stream = model.pack(vectors)
    start = 0
    for vector in vectors:
        beats = GROUPS * vector.row_blocks
        unpack_check(vector, model.act_beats(vector), weight_stream[start:start + beats])
        start += beats
    if bad:
        corrupt(vectors[0], weight_stream)

    words = model.run_stream(act_stream, weight_stream)
    counts = dict(finite=0, nan=0, inf=0, overflow=0, flushed=0, ratio=0.0)
    start = 0
    for vector in vectors:
        rows = ROWS * vector.row_blocks
        compare(vector, words[start:start + rows], counts)
        start += rows
    if start != len(words):
        fail("%s: %d result words, expected %d" % (name, len(words), start))

    print("%-10s rows %4d  finite %4d (worst error %.3f of tolerance)  nan %3d  inf %2d  overflow %2d  flushed %2d"
          % (name, len(words), counts["finite"], counts["ratio"], counts["nan"], counts["inf"], counts["overflow"], counts["flushed"]))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true", help="flip one weight bit in the model's input stream")
    arguments = parser.parse_args()

    check_factors()
    check_groups()
    for name in gen_cases.CASES:
        counts = check_case(name, arguments.bad and name == "workload")
        if name == "special":
            for kind in ("nan", "inf", "overflow", "flushed"):
                if counts[kind] == 0:
                    fail("special: no row with a %s result" % kind)

    if failures:
        print("model check FAILED: %d mismatches" % len(failures))
        return 1
    print("model check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
