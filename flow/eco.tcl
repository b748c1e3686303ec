# ECO on the routed layout: time it on extracted parasitics and repair what
# still misses, then route the touched nets again
source [file dirname [info script]]/settings.tcl
load_scenes 10_route

set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_trunk_layers
foreach mode [dict keys $mode_sdc] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
read_extracted_parasitics $results_dir/10_route.spef
report_scenes $results_dir/eco_before.rpt

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
write_hold_buffers $results_dir/hold_buffers_eco.tsv $before

# New and moved cells get their wires here
detailed_route -output_drc $results_dir/eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
read_extracted_parasitics $results_dir/11_eco.spef
report_scenes $results_dir/eco_timing.rpt
check_placement
report_design_area
save_checkpoint 11_eco
