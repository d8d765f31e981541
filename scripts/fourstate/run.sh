#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

levels=${*:-row_update_engine lane pivot}
rtl=${FOURSTATE_RTL:-rtl}    # another RTL folder, to try the check on a copy
build=build/fourstate
mkdir -p "$build"

for tool in yosys iverilog vvp timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FOURSTATE FAIL: $tool not found"
    exit 1
  fi
done

# SOURCES
# Icarus rejects parts of this RTL, so Yosys elaborates it and Icarus simulates
# the word-level netlist. Every if and case becomes a multiplexer (pmuxtree
# turns the parallel case multiplexers into trees), so an unknown condition or
# selector gives an unknown result instead of taking an else or default branch.
sources="$rtl/engine_pkg.sv $(ls $rtl/*.sv | grep -v '/engine_pkg.sv$' | sort | tr '\n' ' ')"
cells="models/fakeram_256x64.sv models/fakeregfile_128x64.sv tb/cells/icg_model.sv"
for file in $sources $cells; do
  if [ ! -f "$file" ]; then
    echo "FOURSTATE FAIL: $file not found"
    exit 1
  fi
done

failed=0
for level in $levels; do
  case $level in
    row_update_engine) bench=engine_tb ;;
    lane) bench=lane_tb ;;
    pivot) bench=pivot_tb ;;
    *) echo "FOURSTATE FAIL $level: no bench for this level"; failed=1; continue ;;
  esac
  out=$build/$level
  rm -rf "$out"
  mkdir -p "$out"

  # ELABORATE
  cat > "$out/elaborate.ys" <<EOF
read_slang --ignore-assertions --keep-hierarchy --top $level --blackboxed-module fakeram_256x64 --blackboxed-module fakeregfile_128x64 --blackboxed-module ICGx1_ASAP7_75t_R $sources $cells
hierarchy -top $level
proc
memory_collect
bwmuxmap
pmuxtree
write_verilog -noattr $out/$level.v
EOF
  if ! timeout 300 yosys -q -l "$out/yosys.log" "$out/elaborate.ys" > /dev/null 2>&1; then
    echo "FOURSTATE FAIL $level: elaboration (see $out/yosys.log)"
    failed=1
    continue
  fi

  # SIMULATE
  if ! iverilog -g2012 -o "$out/sim.vvp" -s $bench "$out/$level.v" $cells \
      scripts/fourstate/$bench.sv > "$out/iverilog.log" 2>&1; then
    echo "FOURSTATE FAIL $level: compilation (see $out/iverilog.log)"
    failed=1
    continue
  fi
  timeout 300 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
  if grep -q "^FOURSTATE PASS $level:" "$out/sim.log" && ! grep -q "^FOURSTATE FAIL" "$out/sim.log"; then
    grep "^FOURSTATE PASS" "$out/sim.log"
  else
    failed=1
    awk '/^FOURSTATE X/ { key = $3 " " $5; if (!(key in first)) { first[key] = $7; order[++count] = key } last[key] = $7; samples[key]++ }
      END { for (i = 1; i <= count && i <= 10; i++) { split(order[i], part, " ")
            printf "FOURSTATE X %s unknown at %d samples, %s edges %d to %d\n", part[1], samples[order[i]], part[2], first[order[i]], last[order[i]] } }' \
      "$out/sim.log"
    grep "^FOURSTATE" "$out/sim.log" | grep -v "^FOURSTATE X" | head -10
    if ! grep -q "^FOURSTATE FAIL" "$out/sim.log"; then
      echo "FOURSTATE FAIL $level: no verdict from the simulation (see $out/sim.log)"
    fi
  fi
done
exit $failed
