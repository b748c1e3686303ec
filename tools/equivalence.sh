#!/bin/bash
# A scan-inserted netlist (stitched or final) against the RTL in functional mode
# Usage: tools/equivalence.sh WORK_DIR NETLIST STAGES_DIR RTL_FILE...
set -euo pipefail

work=$1
netlist=$2
stages=$3
shift 3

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

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with copies one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/golden" "$work/candidate" "$work/hints"
mkdir -p "$work/golden" "$work/candidate"
cp -r "$stages" "$work/hints"

lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done

# Reference without the scan outputs
gatesyn ref --top tsa "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/golden/findings.txt" -o "$work/golden/tsa.v" "$@"

# Netlist copy with scan_out made an inner wire
python3 - "$netlist" "$work/candidate/tsa.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(";")
header = re.sub(r"\s*scan_out,", "", text[:header_end])
header = re.sub(r",\s*scan_out\)", ")", header)
body, count = re.subn(r"\boutput (\[7:0\] )?scan_out;", r"wire \1scan_out;", text[header_end:])
if count != 1 or "scan_out" in header:
    sys.exit("scan_out not found once in the netlist header")
open(sys.argv[2], "w").write(header + body)
PYTHON

quoted_libs=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['golden/tsa.v', 'golden/tsa.v.boxes']
  - ['candidate/tsa.v', 'golden/tsa.v.boxes']
verilog_design1_top: 'tsa'
verilog_design2_top: 'tsa'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_smp', 'clk_fab', 'clk_ring']
control_rule: off
constants: {scan_en: 0}
hints: ['hints']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${THREADS:-8}
budget_wall_s: 1500
JOB

cd "$work"
eqcheck --config job.yaml
