#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

rtl=${LOOP_RTL:-rtl}    # another RTL folder, to try the check on a copy
build=${LOOP_OUT:-build/own/loop}
rm -rf "$build"
mkdir -p "$build"

for tool in yosys python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "LOOP FAIL: $tool not found"
    exit 1
  fi
done

sources="$rtl/engine_pkg.sv $(ls $rtl/*.sv | grep -v '/engine_pkg.sv$' | sort | tr '\n' ' ')"
cells="models/fakeram_256x64.sv models/fakeregfile_128x64.sv tb/cells/icg_model.sv"
for file in $sources $cells; do
  if [ ! -f "$file" ]; then
    echo "LOOP FAIL: $file not found"
    exit 1
  fi
done

# SYNTHESIS
# Each level is synthesized as the flow hardens it, the top with the lane and
# pivot partitions as black boxes, and flattened inside for the trace.
for level in lane pivot row_update_engine; do
  boxes="--blackboxed-module fakeram_256x64 --blackboxed-module fakeregfile_128x64 --blackboxed-module ICGx1_ASAP7_75t_R"
  if [ $level = row_update_engine ]; then
    boxes="$boxes --blackboxed-module lane --blackboxed-module pivot"
  fi
  cat > "$build/$level.ys" <<EOF
read_slang --ignore-assertions --keep-hierarchy --top $level $boxes $sources $cells
synth -flatten -top $level
write_json $build/$level.json
EOF
  timeout 900 yosys -q -l "$build/$level.log" "$build/$level.ys" > /dev/null 2>&1 &
done

failed=0
for job in $(jobs -p); do
  wait $job || failed=1
done
if [ $failed -ne 0 ]; then
  echo "LOOP FAIL: synthesis (see $build/*.log)"
  exit 1
fi

# TRACE
timeout 600 python3 scripts/loop/count_loop.py "$build"
