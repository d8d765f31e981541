#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: scripts/scan/run.sh LEVEL NETLIST [CHAINS_REPORT]"
  echo "SCAN FAIL: wrong arguments"
  exit 1
fi
level=$1
netlist=$2
report=${3:-}
out=${SCAN_OUT:-build/own/scan}/$level
rm -rf "$out"
mkdir -p "$out"

for tool in yosys openroad python3 verilator timeout; do
  if ! command -v $tool > /dev/null; then
    echo "SCAN FAIL: $tool not found"
    exit 1
  fi
done

# NETLISTS
# The top's chains 0 to 9 run through the partitions, whose netlists are given
# by SCAN_LANE_NETLIST and SCAN_PIVOT_NETLIST. A database is written out as
# Verilog first.
netlists="$netlist"
if [ $level = row_update_engine ]; then
  if [ -z "${SCAN_LANE_NETLIST:-}" ] || [ -z "${SCAN_PIVOT_NETLIST:-}" ]; then
    echo "SCAN FAIL $level: SCAN_LANE_NETLIST and SCAN_PIVOT_NETLIST must name the partition netlists"
    exit 1
  fi
  netlists="$netlist $SCAN_LANE_NETLIST $SCAN_PIVOT_NETLIST"
fi

verilog=""
for file in $netlists $report; do
  if [ ! -f "$file" ]; then
    echo "SCAN FAIL $level: $file not found"
    exit 1
  fi
done
for file in $netlists; do
  case $file in
    *.odb)
      name=$(basename "$file" .odb)_$(echo "$file" | md5sum | cut -c1-8).v
      printf 'read_db %s\nwrite_verilog %s\n' "$file" "$out/$name" > "$out/write_$name.tcl"
      if ! timeout 600 openroad -no_init -exit "$out/write_$name.tcl" > "$out/write_$name.log" 2>&1; then
        echo "SCAN FAIL $level: cannot write a netlist from $file (see $out/write_$name.log)"
        exit 1
      fi
      verilog="$verilog $out/$name"
      ;;
    *) verilog="$verilog $file" ;;
  esac
done

# CELL LIBRARIES
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
buffer_libs=""
logic_libs=""
sequential_libs=""
for vt in RVT LVT SLVT; do
  buffer_libs="$buffer_libs $(ls $nldm/asap7sc7p5t_INVBUF_${vt}_TT_nldm_*.lib* 2>/dev/null | tr '\n' ' ')"
  logic_libs="$logic_libs $(ls $nldm/asap7sc7p5t_{SIMPLE,AO,OA}_${vt}_TT_nldm_*.lib* 2>/dev/null | tr '\n' ' ')"
  sequential_libs="$sequential_libs $(ls $nldm/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib* 2>/dev/null | tr '\n' ' ')"
done
macro_libs="$nldm/fakeram_256x64.lib $nldm/fakeregfile_128x64.lib"
if [ $(echo $buffer_libs $logic_libs | wc -w) -ne 12 ] || [ $(echo $sequential_libs | wc -w) -ne 3 ]; then
  echo "SCAN FAIL $level: ASAP7 typical-corner Liberty files not found under $nldm"
  exit 1
fi

# MODELS AND WRAPPER
failed=0
timeout 300 python3 scripts/scan/chains.py prepare --level $level --out "$out" $verilog || failed=1
if [ ! -f "$out/shift_wrapper.v" ]; then
  echo "SCAN FAIL $level: no shift wrapper"
  exit 1
fi

# SHIFT NETLIST
# Only buffers and inverters take their function from Liberty, and AND2 cells
# a model of their own for the scan_en gates at the partitions' scan ports, so
# a shift path through any other logic cell fails. With scan_en and test_mode tied to 1,
# Yosys keeps just the chains, their buffers and the clock tree.
{
  echo "read_verilog -noblackbox $out/shift_cells.v"
  for lib in $buffer_libs; do
    echo "read_liberty -ignore_miss_func -nooverwrite $lib"
  done
  for lib in $logic_libs $sequential_libs $macro_libs; do
    echo "read_liberty -lib -nooverwrite $lib"
  done
  echo "read_verilog $verilog $out/shift_wrapper.v"
  echo "hierarchy -top scan_shift"
  echo "proc"
  echo "write_json $out/netlist.json"
  echo "flatten"
  echo "opt -fast -noff"
  echo "opt_clean -purge"
  echo "write_verilog -noattr $out/shift.v"
} > "$out/shift.ys"
if ! timeout 600 yosys -q -l "$out/shift.log" "$out/shift.ys" > /dev/null 2>&1; then
  echo "SCAN FAIL $level: cannot read the netlist (see $out/shift.log)"
  exit 1
fi

# CHAINS
# At the top, chains 0 to 9 run through the partitions, two a copy in instance
# order, and take their lengths from the partitions' reports. A chain must not
# end on the first stage of a synchronizer of SCAN_ASYNC_PORTS.
partitions=""
if [ $level = row_update_engine ] && [ -n "$report" ]; then
  if [ -z "${SCAN_LANE_REPORT:-}" ] || [ -z "${SCAN_PIVOT_REPORT:-}" ]; then
    echo "SCAN FAIL $level: SCAN_LANE_REPORT and SCAN_PIVOT_REPORT must name the partitions' chain reports"
    exit 1
  fi
  for file in "$SCAN_LANE_REPORT" "$SCAN_PIVOT_REPORT"; do
    if [ ! -f "$file" ]; then
      echo "SCAN FAIL $level: $file not found"
      exit 1
    fi
  done
  partitions="--partition u_lane0:0:$SCAN_LANE_REPORT --partition u_lane1:2:$SCAN_LANE_REPORT
    --partition u_lane2:4:$SCAN_LANE_REPORT --partition u_lane3:6:$SCAN_LANE_REPORT --partition u_pivot:8:$SCAN_PIVOT_REPORT"
fi
async_ports=$(sed -n 's/^export SCAN_ASYNC_PORTS *= *//p' flow/$level/config.mk)
timeout 300 python3 scripts/scan/chains.py trace --json "$out/netlist.json" --level $level --out "$out" \
  ${report:+--report "$report"} $partitions --async-ports $async_ports || failed=1
if [ ! -f "$out/cycles.txt" ]; then
  echo "SCAN FAIL $level: no chain table"
  exit 1
fi
read chains cycles < "$out/cycles.txt"

# SIMULATE
if ! timeout 900 verilator --binary --timing -j 4 -O0 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_tb -GCHAINS=$chains -GCYCLES=$cycles -Mdir "$out/obj" -o scan_tb \
    scripts/scan/scan_tb.sv "$out/shift.v" > "$out/verilator.log" 2>&1; then
  echo "SCAN FAIL $level: compilation (see $out/verilator.log)"
  grep -o "Cannot find file containing module: '[A-Za-z0-9_]*'" "$out/verilator.log" | tr -d "'" | sort -u | \
    awk '{print "SCAN cells of " $NF " on a shift path, with no shift model"}'
  exit 1
fi
timeout 600 "$out/obj/scan_tb" +dir="$out" > "$out/sim.log" 2>&1
grep "^SCAN" "$out/sim.log"
if ! grep -q "^SCAN SIMULATION PASS" "$out/sim.log"; then
  failed=1
fi
if [ -s "$out/unchecked.txt" ] && [ -n "$(tr -d ' \n' < "$out/unchecked.txt")" ]; then
  echo "SCAN chains not simulated for want of a length: $(cat "$out/unchecked.txt")"
  failed=1
fi

if [ $failed -eq 0 ]; then
  echo "SCAN PASS $level: $chains chains shifted"
else
  echo "SCAN FAIL $level"
fi
exit $failed
