# Global placement
source [file dirname [info script]]/settings.tcl
load_checkpoint 3_scan

set_routing_layers -signal $min_layer-$max_layer -clock $clock_trunk_layers
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
save_checkpoint 4_place
