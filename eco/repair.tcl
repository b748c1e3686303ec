# Timing of the patched layout on extracted parasitics, repaired only where
# an end misses its margin
# Release 1.1's ECO round pads ends that meet hold narrowly, and would do so
# again on every run, so here hold repair touches only the ends under the
# margin and setup repair only failing ends.
source [file dirname [info script]]/../flow/settings.tcl
load_scenes 10_trim

set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_trunk_layers
foreach mode [dict keys $mode_sdc] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
read_extracted_parasitics $results_dir/10_trim.spef
report_scenes $results_dir/eco_before.rpt

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_hold_missed $eco_hold_margin
write_hold_buffers $results_dir/hold_buffers_patch.tsv $before

# New and resized cells are legalised with every other cell locked
set changed 0
set status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr changed
    continue
  }
  if {[[$inst getMaster] getName] ne [dict get $before $name]} {
    incr changed
    continue
  }
  dict set status $name [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
puts "ECO repair: $changed cells added or resized"
if {$changed} { detailed_placement }
dict for {name value} $status { [$block findInst $name] setPlacementStatus $value }
global_route -end_incremental
if {$changed} {
  detailed_route -output_drc $results_dir/eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
  if {[file size $results_dir/eco_drc.rpt] > 0} { error "routing violations after the repair, in $results_dir/eco_drc.rpt" }
}
read_extracted_parasitics $results_dir/11_eco.spef

# The hold buffers of this round join release 1.1's list of the ECO stage
set in [open $results_dir/hold_buffers_patch.tsv]
gets $in
set out [open $results_dir/hold_buffers_eco.tsv a]
while {[gets $in line] >= 0} { puts $out $line }
close $in
close $out

report_scenes $results_dir/eco_timing.rpt
check_placement
report_design_area
save_checkpoint 11_eco
