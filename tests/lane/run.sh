#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
BUILD=build/lane
mkdir -p "$BUILD/cases"

# RTL=DIR takes the lane sources from another folder, ONLY="NAME ..." picks runs
RTL=${RTL:-rtl}
VARIANT=$(echo "$RTL" | tr / _)
OBJ="$BUILD/obj_$VARIANT"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module lane_tb -Mdir "$OBJ" -o lane_tb -y "$RTL" \
  "$RTL/engine_pkg.sv" "$RTL/clock_gate.sv" "$RTL/sram_256x64.sv" models/fakeram_256x64.sv \
  tb/cells/icg_model.sv "$RTL/booth_product_tree.sv" "$RTL/carry_save_adder.sv" \
  "$RTL/leading_zero_count.sv" "$RTL/multiply_subtract.sv" "$RTL/fp_multiply.sv" \
  "$RTL/load.sv" "$RTL/row_store.sv" "$RTL/lane_context.sv" "$RTL/merge.sv" \
  "$RTL/fill_insert.sv" "$RTL/lane.sv" \
  tests/lane/lane_tb.sv > "$BUILD/verilator_$VARIANT.log" 2>&1 \
  || { tail -30 "$BUILD/verilator_$VARIANT.log"; echo "BENCH FAIL: build"; exit 1; }

# name, case, seed, plusargs
RUNS=(
  "match15 match15 1 +no_bubble=1"
  "match_passes match_passes 2 +no_bubble=1"
  "steady steady 3 +no_bubble=1"
  "rate steady 4 +load_gap=75 +pivot_gap=10 +min_rate=95"
  "random random 5 +credit=1 +load_gap=30 +pivot_gap=20"
  "withheld random 6 +credit=2 +load_gap=10"
  "short short 7 +credit=1 +load_gap=20 +pivot_gap=30 +beats_early=1"
  "overflow overflow 8 +credit=1"
  "errors errors 9 +load_gap=40 +recip_late=1"
  "capture_aligned capture 10 +aligned=1"
  "capture_apart capture 11 +aligned=3 +check_order=0 +credit=1"
  "capture_race capture_race 13 +aligned=1"
  "pivot_first random 12 +aligned=2 +check_order=0 +command_delay=60 +recip_late=1"
  "short_withheld short 21 +credit=2 +load_gap=60 +recip_late=1"
  "random_early random 22 +aligned=2 +check_order=0 +command_delay=40 +beats_early=1"
  "capture_gaps capture 23 +credit=1 +pivot_delay=30 +pivot_gap=50"
  "capture_hold capture_hold 24 +aligned=1 +check_order=0"
)

failed=0
for run in "${RUNS[@]}"; do
  set -- $run
  name=$1; kind=$2; seed=$3; shift 3
  if [ -n "${ONLY:-}" ] && [[ " $ONLY " != *" $name "* ]]; then
    continue
  fi
  case_file="$BUILD/cases/${kind}_$seed.hex"
  python3 tests/lane/gen.py "$kind" "$case_file" --seed "$seed" > /dev/null \
    || { echo "$name: BENCH FAIL (generator)"; failed=1; continue; }
  log="$BUILD/run_${name}_$VARIANT.log"
  timeout 600 "$OBJ/lane_tb" +case="$case_file" +seed="$seed" "$@" > "$log" 2>&1
  summary=$(grep -m1 "merge_rate" "$log")
  if grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL\|Assertion failed\|%Error" "$log"; then
    echo "$name: PASS ($summary)"
  else
    echo "$name: FAIL"
    grep -m5 "BENCH FAIL\|Assertion\|%Error" "$log"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "ALL PASS"
else
  echo "SOME FAILED"
fi
exit $failed
