# Synthesis of the flat top: gatesyn tools/synth.tcl OUT_DIR SDC RTL...

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries
# RVT comes first and sets the units. Every Vt is offered and the mix is
# checked after synthesis against the SLVT share.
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

# Cells kept out
# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN and be
# swapped to SDFH after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top tsa {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates and revision ties as instantiated
# The revision's tie cells must reach the ID read path as cells, not as
# constants, or a metal-only change could not set the revision.
set_dont_touch [get_cells -hierarchical *u_icg]
set_dont_touch [get_cells -hierarchical *u_revision.*u_tie]

synthesize -effort high -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/cells.rpt
write_netlist -flat $out_dir/tsa.v
