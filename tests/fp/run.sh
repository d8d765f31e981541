#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/fp
cd "$root"
mkdir -p "$build"

python3 tests/fp/make_vectors.py --out "$build" --count "${FP_VECTORS:-300000}" --seed "${FP_SEED:-1}"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --top-module fp_units_tb --Mdir "$build/obj" -o fp_units_tb \
  rtl/carry_save_adder.sv rtl/booth_product_tree.sv rtl/leading_zero_count.sv \
  rtl/reciprocal_step.sv rtl/multiply_subtract.sv rtl/fp_multiply.sv rtl/reciprocal.sv \
  tests/fp/fp_units_tb.sv > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; exit 1; }

"$build/obj/fp_units_tb" +vectors="$build" +verilator+rand+reset+2 +verilator+seed+"${FP_SEED:-1}" | tee "$build/sim.log"
grep -q '^BENCH PASS' "$build/sim.log" && ! grep -q 'BENCH FAIL' "$build/sim.log"
