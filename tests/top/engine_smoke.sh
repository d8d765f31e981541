#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
build=build/top/engine_smoke
mkdir -p "$build"

sources="rtl/engine_pkg.sv $(ls rtl/*.sv | grep -v engine_pkg.sv) models/fakeram_256x64.sv models/fakeregfile_128x64.sv tb/cells/icg_model.sv tests/top/engine_smoke_tb.sv"
if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module engine_smoke_tb -Mdir "$build/obj" -o engine_smoke_tb $sources > "$build/build.log" 2>&1; then
  echo "FAIL engine_smoke: build (see $build/build.log)"
  exit 1
fi

failed=0
run_case() {
  local name=$1
  local run_options=$2
  shift 2
  local dir="$build/$name"
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! python3 tests/top/engine_smoke.py prepare --dir "$dir" "$@" > "$dir/prepare.log" 2>&1; then
    echo "FAIL engine_smoke $name: prepare (see $dir/prepare.log)"
    failed=1
    return
  fi
  local done_count
  done_count=$(sed -n 's/.* done \([0-9]*\) .*/\1/p' "$dir/prepare.log")
  local base
  base=$(sed -n 's/.* base \([0-9a-f]*\) .*/\1/p' "$dir/prepare.log")
  timeout 1200 "$build/obj/engine_smoke_tb" +dir="$dir" +done="$done_count" +base="$base" $run_options > "$dir/run.log" 2>&1
  if ! grep -q "^DONE engine_smoke" "$dir/run.log" || grep -qE "FAIL|Assertion failed|%Error" "$dir/run.log"; then
    echo "FAIL engine_smoke $name: simulation (see $dir/run.log)"
    grep -m 5 -E "FAIL|Assertion|%Error" "$dir/run.log"
    failed=1
    return
  fi
  python3 tests/top/engine_smoke.py compare --dir "$dir" "$@" > "$dir/compare.log" 2>&1
  if grep -q "^PASS" "$dir/compare.log"; then
    grep "^PASS" "$dir/compare.log"
  else
    failed=1
    head -12 "$dir/compare.log"
  fi
}

cases="${SMOKE_CASES:-single dozens rejects dependent errors empty_pivot rate trace_drops}"
for name in $cases; do
  case $name in
    single) run_case single "+stall=0 +latency=10" --seed 1 --pivots 1 --min-targets 3 --max-targets 3 ;;
    dozens) run_case dozens "+stall=10 +latency=30" --seed 2 --pivots 24 --min-targets 1 --max-targets 14 ;;
    rejects) run_case rejects "+stall=20 +latency=15" --seed 3 --pivots 8 --min-targets 4 --max-targets 12 --min-length 1 --max-length 40 --base 0x12345400 --rejects ;;
    dependent) run_case dependent "+stall=10 +latency=25" --seed 4 --pivots 16 --min-targets 4 --max-targets 16 --dependent 0.5 ;;
    errors) run_case errors "+stall=15 +latency=20" --seed 5 --special errors ;;
    empty_pivot) run_case empty_pivot "+stall=0 +latency=10" --seed 6 --special empty_pivot ;;
    trace_drops) run_case trace_drops "+stall=5 +latency=20 +trace_stall=98" --seed 8 --pivots 6 --min-targets 8 --max-targets 16 --min-length 1 --max-length 30 ;;
    rate) run_case rate "+stall=0 +latency=20" --seed 7 --pivots 12 --min-targets 12 --max-targets 12 ;;
    *) echo "FAIL engine_smoke: unknown case $name"; failed=1 ;;
  esac
done
exit $failed
