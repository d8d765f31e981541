#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
build=build/pivot
mkdir -p "$build"

# The reciprocal unit from rtl/ runs as it is. The local stand-in, where one
# exists, also runs at the shortest and longest latency the unit may have.
configurations=""
if [ -f rtl/reciprocal.sv ]; then
  configurations="unit"
fi
if [ -f "$build/reciprocal_standin.sv" ]; then
  configurations="$configurations standin1 standin16"
fi
if [ -z "$configurations" ]; then
  echo "no reciprocal unit: neither rtl/reciprocal.sv nor $build/reciprocal_standin.sv"
  echo "0 passed, 1 failed"
  exit 1
fi

common="rtl/engine_pkg.sv rtl/clock_gate.sv rtl/regfile_128x64.sv rtl/scoreboard.sv
  rtl/forward.sv rtl/staging.sv rtl/broadcast.sv rtl/pivot.sv
  models/fakeregfile_128x64.sv tb/cells/icg_model.sv tests/pivot/pivot_tb.sv"

status=0
for configuration in $configurations; do
  obj=$build/obj_$configuration
  case $configuration in
    unit) sources="rtl/reciprocal_step.sv rtl/reciprocal.sv $common"; defines="" ;;
    standin*) sources="$build/reciprocal_standin.sv $common"; defines="+define+RECIP_LATENCY=${configuration#standin}" ;;
  esac
  verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module pivot_tb $defines \
    --Mdir "$obj" -o pivot_tb $sources > "$build/verilate_$configuration.log" 2>&1 \
    || { echo "$configuration: verilator failed, see $build/verilate_$configuration.log"; status=1; continue; }
  for seed in 1 2 3; do
    log=$build/run_${configuration}_seed$seed.log
    timeout 600 "$obj/pivot_tb" +seed=$seed > "$log" 2>&1 || true
    if grep -q "^PIVOT TB PASS" "$log" && ! grep -q "ERROR\|Assertion failed\|%Error" "$log"; then
      echo "$configuration seed $seed: $(grep 'passed,' "$log")"
    else
      echo "$configuration seed $seed: FAILED, see $log"
      grep -m 20 "ERROR\|FAIL\|Assertion\|%Error" "$log" || true
      status=1
    fi
  done
done
exit $status
