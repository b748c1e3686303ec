#!/bin/bash
# Registers whose next state differs between two synthesised netlists of the
# same top, paired by name, in functional mode; the report lists every one
# Usage: tools/changed_registers.sh WORK_DIR BASE_NETLIST PATCHED_NETLIST
set -euo pipefail

work=$1
base=$2
patched=$3

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in R L SL; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
for macro in fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28; do
  libs+=("$lib_dir/$macro.lib")
done

# The checker refuses paths through a symbolic link and inputs in its own
# folder, as in equivalence.sh
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"
cp "$base" "$work/in/base.v"
cp "$patched" "$work/in/patched.v"

quoted_libs=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths: ['in/base.v', 'in/patched.v']
verilog_design1_top: 'tsa'
verilog_design2_top: 'tsa'
liberty_files: [${quoted_libs%, }]
registers: paired
clock: ['clk_smp', 'clk_fab', 'clk_ring']
control_rule: off
search: points
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${THREADS:-8}
budget_wall_s: 900
JOB

# One sweep that decides every point and lists those that differ, which
# ends as exit 2 (points left); anything else stops
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 2 ]; then
  echo "changed_registers.sh: the checker ended with $status, not with a list of points" >&2
  exit 1
fi
