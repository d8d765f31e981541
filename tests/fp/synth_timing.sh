#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
top=$1
thresholds=${FP_VT:-RVT}
variant=$top-${thresholds// /_}${FP_NO_FA:+-nofa}${FP_PER_STAGE:+-perstage}
work=$root/build/fp/synth/$variant
libraries=$root/build/fp/lib
mkdir -p "$work" "$libraries"
cd "$root"

# LIBERTY COPIES
liberty=()
for vt in $thresholds; do
  for group in AO OA SIMPLE INVBUF; do
    packed=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz)
    copy=$libraries/$(basename "$packed" .gz)
    [ -f "$copy" ] || gunzip -c "$packed" > "$copy"
    liberty+=("$copy")
  done
done
sequential=$libraries/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
[ -f "$sequential" ] || cp "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$sequential"
abc_liberty=$(printf -- '-liberty %s ' "${liberty[@]}")
printf 'set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898\n' > "$work/abc.constr"

# SYNTHESIS
# The steps of the ORFS synthesis script, with its Kogge-Stone carry map and, unless
# FP_NO_FA is set, its full-adder cell mapping. ABC sees every stage in one network and
# relaxes all paths toward the slowest one. FP_PER_STAGE maps the input cone of each
# register stage on its own first, which shows the depth of each stage by itself.
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"
abc_call="abc -script $FLOW_HOME/scripts/abc_speed.script -constr $work/abc.constr $abc_liberty $dont_use"

adder_mapping="extract_fa; techmap -map $FLOW_HOME/platforms/asap7/yoSys/cells_adders_R.v; techmap; opt -fast -purge"
[ -z "${FP_NO_FA:-}" ] || adder_mapping=""

case $top in
  reciprocal) stages=$(for s in $(seq 0 12); do printf '*_stage?%s?* ' "$s"; done) ;;
  fp_multiply) stages="*_1?* *_2?*" ;;
  *) stages="*_1?* *_2?* *_3?*" ;;
esac
stage_mapping=""
if [ -n "${FP_PER_STAGE:-}" ]; then
  for pattern in $stages; do
    stage_mapping+="select -set cone c:$pattern t:DFFHQN* %i %ci*:-DFFHQNx1_ASAP7_75t_R[QN]; "
    stage_mapping+="select -set logic @cone t:DFFHQN* %d w:* %d; $abc_call @logic; "
  done
  stage_mapping+="select -clear"
fi

sources="rtl/carry_save_adder.sv rtl/booth_product_tree.sv rtl/leading_zero_count.sv rtl/reciprocal_step.sv rtl/$top.sv"
yosys -q -l "$work/yosys.log" -p "
read_liberty -lib $sequential
read_slang $sources --top $top
synth -top $top -flatten -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
rename -wire -suffix _reg t:\$_*DFF*
opt -purge
$adder_mapping
dfflibmap -liberty $sequential $dont_use -dont_use DFFHQx4_ASAP7_75t_R
opt
setundef -zero
$stage_mapping
$abc_call
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
tee -o $work/cells.txt stat -liberty $sequential $abc_liberty
write_verilog -noattr -noexpr $work/netlist.v
"

# TIMING
{
  printf 'read_liberty %s\n' "${liberty[@]}" "$sequential"
  cat <<TCL
read_verilog $work/netlist.v
link_design $top
create_clock -name clk -period 1000 [get_ports clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 60 -clock clk \$inputs
set_driving_cell -lib_cell DFFHQNx1_ASAP7_75t_R -pin QN \$inputs
set_output_delay 0 -clock clk [all_outputs]
set_load 2 [all_outputs]
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -unique_paths_to_endpoint
report_tns
report_wns
TCL
} > "$work/timing.tcl"
sta -no_init -exit "$work/timing.tcl" > "$work/timing.log" 2>&1

# WORST SLACK PER STAGE
# Registers keep their RTL names (suffix _1 to _3, or stage[0] to stage[12]); the output
# registers drive ports and keep generated names.
python3 - "$work/timing.log" <<'PY'
import re
import sys

worst = {}
for line in open(sys.argv[1]):
    match = re.match(r"(\S+)/D \(\S+\)\s+\S+\s+\S+\s+(-?\d+\.\d+)", line)
    if not match:
        continue
    name, slack = match.group(1), float(match.group(2))
    staged = re.search(r"_stage\[(\d+)\]", name)
    numbered = re.search(r"_(\d)(\[|_reg)", name)
    if staged:
        stage = int(staged.group(1)) + 1
    elif numbered:
        stage = int(numbered.group(1))
    else:
        stage = 99
    worst[stage] = min(slack, worst.get(stage, slack))
if not worst:
    sys.exit("no register endpoints in the timing report")
for stage in sorted(worst):
    label = "output register" if stage == 99 else f"register {stage}"
    print(f"{label:16s} worst slack {worst[stage]:8.1f} ps")
PY
grep -E "Chip area|cells$" "$work/cells.txt" | head -2
grep -E "^(tns|wns)" "$work/timing.log"
