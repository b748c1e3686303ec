# Timing repair behind the tree: setup at SS, hold at every corner, both modes
source [file dirname [info script]]/settings.tcl
load_scenes 7_cts

set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach mode [dict keys $mode_sdc] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# Hold
# New instances are listed with the class of the worst hold path through
# them, for the hold report.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 15
detailed_placement
check_placement
estimate_parasitics -placement
write_hold_buffers $results_dir/hold_buffers_repair.tsv $before

repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

check_macros
check_supplies
report_scenes $results_dir/repair_timing.rpt
report_design_area
save_checkpoint 8_repair
