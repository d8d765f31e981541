#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/coverage
runs=
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    *) echo "usage: $0 [--out DIR] [--runs FILE with one run's plusargs per line]" >&2; exit 2 ;;
  esac
done

for tool in verilator verilator_coverage python3 make timeout; do
  command -v "$tool" > /dev/null || { echo "coverage: $tool not found" >&2; exit 1; }
done

rm -rf "$out"
mkdir -p "$out/runs"
verilator --version
if [ -z "$runs" ]; then
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$out/runs.txt"
else
  grep -v '^\s*$' "$runs" > "$out/runs.txt"
fi

# BUILD
# Expression coverage is reported beside lines and branches but not held to
# the limit. The case monitor is bound into the top only here, because the
# sign-off bench must not reach inside the design.
mapfile -t sources < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))')
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --coverage-line --coverage-expr --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module row_update_engine_tb \
  -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -Itb -Irtl -I. \
  scripts/coverage/bench.vlt models/fakeram_256x64.sv models/fakeregfile_128x64.sv tb/cells/icg_model.sv "${sources[@]}" \
  tb/case_monitor.sv \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; echo "coverage: the bench does not build" >&2; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1 \
  || { tail -n 20 "$out/compile.log"; echo "coverage: the bench does not compile" >&2; exit 1; }

# RUNS
# Four at a time. Whether each run passed is judged in the report.
run_one() {
  local args
  args=$(sed -n "$1p" "$OUT/runs.txt")
  read -r -a words <<< "$args"
  timeout 600 "$OUT/obj/bench" +verilator+seed+1 "${words[@]}" +period_ns=1 \
    "+verilator+coverage+file+$OUT/runs/$1.dat" > "$OUT/runs/$1.log" 2>&1 || echo "exit $?" >> "$OUT/runs/$1.log"
}
export -f run_one
export OUT=$out
seq 1 "$(wc -l < "$out/runs.txt")" | xargs -P 4 -I{} bash -c 'run_one {}'

verilator_coverage --write "$out/merged.dat" "$out"/runs/*.dat > /dev/null
verilator_coverage --write-info "$out/coverage.info" "$out/merged.dat" > /dev/null

# REPORT
python3 scripts/coverage/report.py --out "$out" --exclusions scripts/coverage/exclusions.txt --misses scripts/coverage/misses.txt
