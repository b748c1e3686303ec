# Clock nets of the final DEF over the macros, in the open timer's viewer
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir $::env(RESULTS_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $results_dir/12_final.def

save_image -width 640 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $results_dir/clock_nets.png
