#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
python=${PYTHON:-python3}

# committed vectors must equal a fresh run of their generator
mkdir -p build/fp/cases
"$python" tests/fp/gen_fp32_cases.py build/fp/cases
for name in fp32_add.hex fp32_mul.hex int19.hex; do
  cmp build/fp/cases/$name tests/cases/$name
done
"$python" tests/fp/check_fp32.py

verilator --binary --timing -j 4 --Mdir build/fp/obj --top-module gemv_fp32_tb \
  tests/fp/gemv_fp32_tb.sv \
  rtl/gemv_fp32_add.sv rtl/gemv_fp32_mul.sv rtl/gemv_int19_to_fp32.sv \
  rtl/gemv_fp32_lzc.sv rtl/gemv_fp32_round.sv
build/fp/obj/Vgemv_fp32_tb
