#!/usr/bin/env bash
# Steps of make ci, each logged under build/ci, with a count at the end.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.log build/ci/summary
started=$(date +%s)

step() {
  local name=$1
  shift
  local begin=$(date +%s)
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name ($(( $(date +%s) - begin )) s)" | tee -a build/ci/summary
  else
    echo "FAIL $name ($(( $(date +%s) - begin )) s), see build/ci/$name.log" | tee -a build/ci/summary
    tail -n 20 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# An early run's best verdict is SIGNOFF PARTIAL (exit 0); a failed item gives
# SIGNOFF FAIL (exit 1).
early() {
  signoff run "signoff/$1.toml" --early "$2" -j 4 "${@:3}"
}

# SOURCES
step rtl_list python3 scripts/check_rtl_list.py
for level in lane pivot row_update_engine; do
  step "design_$level" signoff run "signoff/$level.toml" --only lock,design,bench --out "build/signoff-ci/$level" -j 4
done

# COVERAGE AND RESET
# The coverage runs add the directed tests of the bound holds and of a header
# during an axi_clk reset to the sign-off bench's list, which holds 12 runs at
# most.
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > build/ci/runs.txt
printf '%s\n' '+test=bound_wait +seed=3' '+test=axi_reset_header +seed=4' >> build/ci/runs.txt
step coverage scripts/coverage/run.sh --out build/coverage --runs build/ci/runs.txt
step fourstate scripts/fourstate/run.sh

# FLOW
# The lane runs through global placement beside the pivot partition and the
# top's synthesis, two runs at a time. The partitions' views let the top's
# early run time the paths into and out of them.
step flow_lane make --no-print-directory place-lane views-placed-lane &
lane_flow=$!
step flow_pivot make --no-print-directory place-pivot views-placed-pivot
step synth_row_update_engine make --no-print-directory synth-row_update_engine
wait $lane_flow

# CONSTRAINTS AND TAPS
step early_lane early lane build/lane/place.odb &
early_lane=$!
step early_pivot early pivot build/pivot/synth.v
wait $early_lane
step early_row_update_engine early row_update_engine build/row_update_engine/synth.v -D views=views_placed

# PLACED LANE
step macros_lane signoff run signoff/lane.toml --only macros -D stage=place --out build/signoff-ci/lane-placed -j 4
step floorplan_scan_lane make --no-print-directory check-lane

# MUTANTS
# The top's draw covers every module of the engine, so the partitions' own
# configurations run no mutants of their own here.
step mutants_row_update_engine signoff run signoff/row_update_engine.toml --only mutants --out build/signoff-ci/mutants -j 8

passed=$(grep -c "^PASS" build/ci/summary)
failed=$(grep -c "^FAIL" build/ci/summary)
echo "ci took $(( $(date +%s) - started )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
