#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/merge_rate
seeds=20
first=1
test=workload
table=1
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --first) first=$2; shift 2 ;;
    --test) test=$2; shift 2 ;;
    --no-table) table=0; shift ;;
    *) echo "usage: $0 [--out DIR] [--seeds N] [--first SEED] [--test NAME] [--no-table]" >&2; exit 2 ;;
  esac
done

for tool in verilator python3 make timeout; do
  command -v "$tool" > /dev/null || { echo "merge_rate: $tool not found" >&2; exit 1; }
done

rm -rf "$out"
mkdir -p "$out/runs"
verilator --version

# BUILD
# The merge monitor is bound into the top only here, because the sign-off
# bench must not reach inside the design.
mapfile -t sources < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))')
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module row_update_engine_tb \
  -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -Itb -Irtl -I. \
  models/fakeram_256x64.sv models/fakeregfile_128x64.sv tb/cells/icg_model.sv "${sources[@]}" \
  tb/merge_monitor.sv \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; echo "merge_rate: the bench does not build" >&2; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1 \
  || { tail -n 20 "$out/compile.log"; echo "merge_rate: the bench does not compile" >&2; exit 1; }

# RUNS
# Four at a time. Whether each run counts is judged in the table.
run_one() {
  timeout 300 "$OUT/obj/bench" +verilator+seed+1 "+test=$TEST" "+seed=$1" +merge_monitor +period_ns=1 \
    > "$OUT/runs/$1.log" 2>&1 || echo "exit $?" >> "$OUT/runs/$1.log"
}
export -f run_one
export OUT=$out TEST=$test
seq "$first" "$((first + seeds - 1))" | xargs -P 4 -I{} bash -c 'run_one {}'

# TABLE
# A directed test has no rate to tabulate. Its runs must end in BENCH PASS.
if [ "$table" -eq 0 ]; then
  failed=0
  for seed in $(seq "$first" "$((first + seeds - 1))"); do
    if ! grep -q '^BENCH PASS' "$out/runs/$seed.log"; then
      echo "FAIL: $test seed $seed: $(grep -m1 -E 'ERROR|exit' "$out/runs/$seed.log" || echo 'no BENCH PASS')"
      failed=1
    fi
  done
  [ "$failed" -eq 0 ] && echo "RUNS PASS" || { echo "RUNS FAIL"; exit 1; }
  exit 0
fi
python3 scripts/merge_rate/table.py --out "$out" --first "$first" --seeds "$seeds"
