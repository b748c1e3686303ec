# A change's logic with the spare islands' cells only:
# gatesyn tools/synth_change.tcl OUT_DIR SDC TOP RTL...

lassign $argv out_dir sdc_file top
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries, as for the flow
set_thread_count $::env(THREADS)
foreach vt {R L SL} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}

# Island cells
# Ties stay barred too: a constant in the change is an error of its
# description, and the islands' ties are kept for the revision.
set spare_cells {
  NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L AOI22x1_ASAP7_75t_L
  OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L
}
set barred {}
foreach cell [get_lib_cells *_ASAP7_75t_*] {
  set name [get_name $cell]
  if {[lsearch -exact $spare_cells $name] < 0} { lappend barred $name }
}
set_dont_use $barred

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$rtl_files
read_sdc $sdc_file

synthesize -effort high -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/cells.rpt

# Nothing but island cells
set stream [open $out_dir/cells.rpt]
set others {}
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*\d+\s+\S+\s+(\S+_ASAP7_75t_\S+)$} $line -> name] && [lsearch -exact $spare_cells $name] < 0} {
    lappend others $name
  }
}
close $stream
if {[llength $others]} {
  error "cells outside the spare islands' set: $others"
}

write_netlist -flat $out_dir/change.v
