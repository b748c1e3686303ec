# Detailed routing
source [file dirname [info script]]/settings.tcl
load_scenes 9_groute

set_routing_layers -signal $min_layer-$max_layer -clock $clock_trunk_layers
foreach mode [dict keys $mode_sdc] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

detailed_route -output_drc $results_dir/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
report_wire_length -summary -detailed_route
save_checkpoint 10_route
