#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
build=build/top
mkdir -p "$build"

rtl_common="rtl/engine_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv tb/cells/icg_model.sv"
failed=0

run_unit() {
  local name=$1
  shift
  local out="$build/$name"
  rm -rf "$out"
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "${name}_tb" -Mdir "$out" -o "${name}_tb" \
      $rtl_common "$@" "tests/top/${name}_tb.sv" > "$out.build.log" 2>&1; then
    echo "FAIL $name: build (see $out.build.log)"
    failed=1
    return
  fi
  if ! timeout 600 "$out/${name}_tb" +seed=1 > "$out.log" 2>&1; then
    echo "FAIL $name: run exited with an error (see $out.log)"
    failed=1
    return
  fi
  if grep -q "^PASS $name" "$out.log" && ! grep -qE "FAIL|Assertion failed|%Error" "$out.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $out.log)"
    grep -m 5 -E "FAIL|Assertion|%Error" "$out.log"
    failed=1
  fi
}

units="${*:-intake control_regs trace write_packer read_path job_hold engine_smoke}"
for unit in $units; do
  case $unit in
    intake) run_unit intake rtl/intake.sv ;;
    control_regs) run_unit control_regs rtl/control_regs.sv ;;
    trace) run_unit trace rtl/trace.sv ;;
    write_packer) run_unit write_packer rtl/packer_lane.sv rtl/write_packer.sv ;;
    read_path) run_unit read_path rtl/read_request.sv rtl/read_router.sv ;;
    job_hold) run_unit job_hold rtl/dispatch.sv rtl/pivot_control.sv ;;
    engine_smoke) tests/top/engine_smoke.sh || failed=1 ;;
    *) echo "FAIL $unit: unknown unit"; failed=1 ;;
  esac
done
exit $failed
