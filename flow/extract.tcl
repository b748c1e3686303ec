# Parasitics of a routed DEF (EXTRACT_DEF) into a SPEF (EXTRACT_SPEF), in the
# same timer and with the same rules as sign-off extracts its layout
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistances of the platform's setRC.tcl, which the LEF lacks (ohms)
dict for {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
