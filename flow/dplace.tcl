# Detailed placement
source [file dirname [info script]]/settings.tcl
load_checkpoint 5_spares

set_routing_layers -signal $min_layer-$max_layer -clock $clock_trunk_layers
estimate_parasitics -placement

# scan_en is held by case analysis in this mode, so repair would leave its
# thousands of loads on one net unless nets under case analysis are repaired
# too.
repair_design_all_nets
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
check_macros
check_supplies
check_constrained
report_worst_paths $results_dir/worst_paths.rpt 10
report_checks -path_delay max -group_path_count 5 > $results_dir/setup.rpt
report_worst_slack -max
report_tns
report_design_area
save_checkpoint 6_dplace
