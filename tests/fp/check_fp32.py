#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))
from model.fp32 import CANONICAL_NAN, bf16_to_fp32, fp32_add, fp32_mul, int_to_fp32  # noqa: E402

# exact expectations: (operation, a, b, result)
DIRECTED = [
    ("mul", 0x00000000, 0x3F800000, 0x00000000),
    ("mul", 0x80000000, 0x3F800000, 0x80000000),
    ("mul", 0x80000000, 0x80000000, 0x00000000),
    ("mul", 0x7F800000, 0x40000000, 0x7F800000),
    ("mul", 0x7F800000, 0xC0000000, 0xFF800000),
    ("mul", 0xFF800000, 0xFF800000, 0x7F800000),
    ("mul", 0x7F800000, 0x00000000, CANONICAL_NAN),
    ("mul", 0x80000000, 0xFF800000, CANONICAL_NAN),
    ("mul", 0x7F800000, 0x00000001, CANONICAL_NAN),
    ("mul", 0x7FC00000, 0x3F800000, CANONICAL_NAN),
    ("mul", 0xFFC00001, 0x3F800000, CANONICAL_NAN),
    ("mul", 0x7F800001, 0x00000000, CANONICAL_NAN),
    ("mul", 0x3F800000, 0x7FBFFFFF, CANONICAL_NAN),
    ("mul", 0x00000001, 0x7F7FFFFF, 0x00000000),
    ("mul", 0x807FFFFF, 0x40A00000, 0x80000000),
    ("mul", 0x00400000, 0x4B000000, 0x00000000),
    ("mul", 0x7F000000, 0x40000000, 0x7F800000),
    ("mul", 0x7F7FFFFF, 0xC0000000, 0xFF800000),
    ("mul", 0x7F7FFFFF, 0x3F800001, 0x7F800000),
    ("mul", 0x7F7FFFFF, 0x3F800000, 0x7F7FFFFF),
    ("mul", 0x00800000, 0x3F000000, 0x00000000),
    ("mul", 0x80800000, 0x3F000000, 0x80000000),
    ("mul", 0x00800000, 0x3F800000, 0x00800000),
    ("mul", 0x3F7FFFFE, 0x00800000, 0x00000000),
    ("mul", 0x3F7FFFFE, 0x00800001, 0x00800000),
    ("mul", 0xBF7FFFFE, 0x00800001, 0x80800000),
    ("mul", 0x3F7FFFFF, 0x00800001, 0x00800000),
    ("mul", 0x3F7FFFFF, 0x3F7FFFFF, 0x3F7FFFFE),
    ("mul", 0x3F800001, 0x3F800001, 0x3F800002),
    ("mul", 0x3FC00001, 0x3FC00001, 0x40100002),
    ("mul", 0x3F800003, 0x3F7FFFFE, 0x3F800002),
    ("add", 0x00000000, 0x80000000, 0x00000000),
    ("add", 0x80000000, 0x00000000, 0x00000000),
    ("add", 0x80000000, 0x80000000, 0x80000000),
    ("add", 0x00000000, 0x00000000, 0x00000000),
    ("add", 0x3F800000, 0xBF800000, 0x00000000),
    ("add", 0xBF800000, 0x3F800000, 0x00000000),
    ("add", 0x80000001, 0x80000000, 0x80000000),
    ("add", 0x80000001, 0x00000002, 0x00000000),
    ("add", 0x00400000, 0x3F800000, 0x3F800000),
    ("add", 0x80000000, 0x3F800000, 0x3F800000),
    ("add", 0xBF800000, 0x00000000, 0xBF800000),
    ("add", 0x7F800000, 0x7F800000, 0x7F800000),
    ("add", 0xFF800000, 0xFF800000, 0xFF800000),
    ("add", 0x7F800000, 0xFF800000, CANONICAL_NAN),
    ("add", 0xFF800000, 0x7F800000, CANONICAL_NAN),
    ("add", 0x7F800000, 0xFF7FFFFF, 0x7F800000),
    ("add", 0x00000005, 0xFF800000, 0xFF800000),
    ("add", 0x7FC00000, 0x7F800000, CANONICAL_NAN),
    ("add", 0xFFFFFFFF, 0x3F800000, CANONICAL_NAN),
    ("add", 0x3F800000, 0x7F800001, CANONICAL_NAN),
    ("add", 0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    ("add", 0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    ("add", 0x7F7FFFFF, 0x73000000, 0x7F800000),
    ("add", 0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    ("add", 0x7F7FFFFF, 0xF3000000, 0x7F7FFFFE),
    ("add", 0x00800001, 0x80800000, 0x00000000),
    ("add", 0x80800001, 0x00800000, 0x80000000),
    ("add", 0x00800000, 0x00800000, 0x01000000),
    ("add", 0x01000000, 0x80800001, 0x00000000),
    ("add", 0x01000001, 0x80800001, 0x00800001),
    ("add", 0x3F800000, 0x33800000, 0x3F800000),
    ("add", 0x3F800001, 0x33800000, 0x3F800002),
    ("add", 0x3F800000, 0x33800001, 0x3F800001),
    ("add", 0x3F800000, 0xB3800000, 0x3F7FFFFF),
    ("add", 0x3F800000, 0xB3000000, 0x3F800000),
    ("add", 0x3F800000, 0xB3000001, 0x3F7FFFFF),
    ("add", 0x4B7FFFFF, 0x3F000000, 0x4B800000),
    ("add", 0x4B7FFFFE, 0x3F000000, 0x4B7FFFFE),
    ("add", 0x3F800000, 0x00800000, 0x3F800000),
]

INT19 = [
    (0, 0x00000000),
    (1, 0x3F800000),
    (-1, 0xBF800000),
    (0x7FFFF, 0xBF800000),
    (2, 0x40000000),
    (3, 0x40400000),
    (-3, 0xC0400000),
    ((1 << 18) - 1, 0x487FFFC0),
    (-(1 << 18), 0xC8800000),
    (-(1 << 18) + 1, 0xC87FFFC0),
    (1 << 17, 0x48000000),
    (1000, 0x447A0000),
]


def as_float(x):
    return numpy.array([x], dtype=numpy.uint32).view(numpy.float32)


def numpy_result(operation, a, b):
    x = as_float(a)
    y = as_float(b)
    z = x * y if operation == "mul" else x + y
    return int(z.view(numpy.uint32)[0])


def normal_operand(rng, low, high):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    # --flip inverts bit 0 of the first model result to show that a mismatch fails
    parser.add_argument("--flip", action="store_true")
    options = parser.parse_args()

    rng = random.Random(options.seed)
    functions = {"mul": fp32_mul, "add": fp32_add}
    failures = 0
    checked = 0
    flip = 1 if options.flip else 0

    def compare(label, got, expected):
        nonlocal failures, checked, flip
        got ^= flip
        flip = 0
        checked += 1
        if got != expected:
            failures += 1
            if failures <= 20:
                print("mismatch %s: model %08x expected %08x" % (label, got, expected))

    for operation, a, b, expected in DIRECTED:
        compare("%s %08x %08x" % (operation, a, b), functions[operation](a, b), expected)

    for n, expected in INT19:
        compare("int19 %d" % n, int_to_fp32(n), expected)
    for n in range(-(1 << 18), 1 << 18, 7):
        got = int_to_fp32(n)
        compare("int19 %d" % n, got, int(numpy.float32(n).view(numpy.uint32)))

    for h in (0x0000, 0x8000, 0x3F80, 0x7F80, 0xFFC1, 0x0001):
        compare("bf16 %04x" % h, bf16_to_fp32(h), h << 16)

    # random normal operands, skipping results that FTZ changes
    skipped = 0
    with numpy.errstate(over="ignore", under="ignore"):
        for i in range(options.count):
            operation = "mul" if i % 2 else "add"
            if operation == "mul":
                a = normal_operand(rng, 1, 254)
                b = normal_operand(rng, 1, 254)
            elif i % 4 == 0:
                a = normal_operand(rng, 1, 254)
                b = normal_operand(rng, 1, 254)
            else:
                a = normal_operand(rng, 1, 254)
                exponent_b = min(254, max(1, ((a >> 23) & 0xFF) + rng.randint(-26, 26)))
                b = (rng.getrandbits(1) << 31) | (exponent_b << 23) | rng.getrandbits(23)
            expected = numpy_result(operation, a, b)
            if (expected >> 23) & 0xFF == 0 and expected & 0x7FFFFF:
                skipped += 1
                continue
            compare("%s %08x %08x" % (operation, a, b), functions[operation](a, b), expected)

    print("%d checked, %d skipped (subnormal in numpy), %d failed" % (checked, skipped, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
