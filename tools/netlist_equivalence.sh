#!/bin/bash
# A final netlist proved equal to a synthesised one of the same top, with the
# scan outputs taken off both and scan_en held at 0
# Usage: tools/netlist_equivalence.sh WORK_DIR GOLDEN_NETLIST CANDIDATE_NETLIST
set -euo pipefail

work=$1
golden=$2
candidate=$3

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

for side in golden candidate; do
  python3 - "${!side}" "$work/in/$side.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(";")
header = re.sub(r"\s*scan_out,", "", text[:header_end])
header = re.sub(r",\s*scan_out\)", ")", header)
body, count = re.subn(r"\boutput (\[7:0\] )?scan_out;", r"wire \1scan_out;", text[header_end:])
if count != 1 or "scan_out" in header:
    sys.exit(f"scan_out not found once in the header of {sys.argv[1]}")
open(sys.argv[2], "w").write(header + body)
PYTHON
done

quoted_libs=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'tsa'
verilog_design2_top: 'tsa'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
clock: ['clk_smp', 'clk_fab', 'clk_ring']
control_rule: off
constants: {scan_en: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${THREADS:-8}
budget_wall_s: 1500
JOB

cd "$work"
eqcheck --config job.yaml
