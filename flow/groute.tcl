# Global routing, with repair on the routed estimates
source [file dirname [info script]]/settings.tcl
load_scenes 8_repair

set_routing_layers -signal $min_layer-$max_layer -clock $clock_trunk_layers
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
foreach mode [dict keys $mode_sdc] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# An overflow stops the stage here, before any repair
global_route -congestion_report_file $results_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes $results_dir/groute_before.rpt

global_route -start_incremental
repair_design_every_net
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
set before {}
foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
repair_hold_missed $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/congestion.rpt
estimate_parasitics -global_routing
write_hold_buffers $results_dir/hold_buffers_groute.tsv $before

check_placement
report_wire_length -summary -global_route
report_scenes $results_dir/groute_timing.rpt
report_design_area
save_checkpoint 9_groute
