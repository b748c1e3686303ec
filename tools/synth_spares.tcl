# Synthesis with the spare islands' cells only: gatesyn tools/synth_spares.tcl OUT_DIR SDC RTL...

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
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
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

# Island cells
# Every other standard cell is barred. The clock gates stay free, as in the
# flow's synthesis, because a barred instantiated cell draws OUT-012.
set spare_cells {
  NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L AOI22x1_ASAP7_75t_L
  OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L
  TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L
}
set barred {}
foreach cell [get_lib_cells *_ASAP7_75t_*] {
  set name [get_name $cell]
  if {[lsearch -exact $spare_cells $name] < 0 && ![string match ICG* $name]} {
    lappend barred $name
  }
}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top tsa {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates as instantiated
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -effort high -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/cells.rpt

# Nothing but island cells, clock gates and memories
set stream [open $out_dir/cells.rpt]
set others {}
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*\d+\s+\S+\s+(\S+_ASAP7_75t_\S+)$} $line -> name]
      && [lsearch -exact $spare_cells $name] < 0 && ![string match ICGx1_* $name]} {
    lappend others $name
  }
}
close $stream
if {[llength $others]} {
  error "cells outside the spare islands' set: $others"
}

write_netlist -flat $out_dir/tsa.v
