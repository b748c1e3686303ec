# Detailed placement
source [file dirname [info script]]/settings.tcl
load_checkpoint 5_spares

set_routing_layers -signal $min_layer-$max_layer -clock $clock_trunk_layers
estimate_parasitics -placement

# scan_en is held by case analysis in this mode, so repair would leave its
# thousands of loads on one net unless nets under case analysis are repaired
# too.
repair_design_every_net
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement

# Registers at the ends of near paths
# Synthesis gives every register its Vt and drive, and repair after the tree
# may not size one (SDF* stays barred there): a register's clock pin is a
# load of the tree, and the tree stage balances the registers' arrivals to
# the port registers' window and the insertion window, which a later swap
# would move. So each register that launches or captures a path with less
# than flop_margin of setup slack here takes SLVT now, before the tree, and
# a launching one with flop_fanout loads or more also takes the next drive.
# The tree is then built on the registers as they stay.
proc flop_twin {inst vt {step 0}} {
  if {![regexp {^(SDF[HL])x([1-4])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base drive old_vt]} { return "" }
  set drive [expr {min($drive + $step, 4)}]
  set master [[ord::get_db] findMaster ${base}x${drive}_ASAP7_75t_$vt]
  if {$master eq "NULL"} { error "no register ${base}x${drive}_ASAP7_75t_$vt" }
  return $master
}

proc size_near_flops {margin fanout} {
  set block [ord::get_db_block]
  set launching {}
  set capturing {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set end [get_property $path endpoint]
    if {![get_property $end is_port]} { dict set capturing [get_full_name [$end instance]] 1 }
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} { dict set launching [get_full_name [$start instance]] 1 }
  }
  set vt_swaps 0
  set drive_swaps 0
  foreach name [lsort -unique [concat [dict keys $launching] [dict keys $capturing]]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
    set step 0
    if {[dict exists $launching $name]} {
      set loads [expr {[llength [[[$inst findITerm QN] getNet] getITerms]] - 1}]
      if {$loads >= $fanout} { set step 1 }
    }
    set master [flop_twin $inst SL $step]
    if {$master eq [$inst getMaster]} continue
    if {![string match *_SL [[$inst getMaster] getName]]} { incr vt_swaps }
    if {$step} { incr drive_swaps }
    $inst swapMaster $master
  }
  puts "registers near the clock (setup slack under $margin ps): [dict size $capturing] capturing, [dict size $launching] launching"
  puts "registers moved to SLVT: $vt_swaps, of which given the next drive: $drive_swaps"
}

report_worst_slack -max
report_tns
size_near_flops $flop_margin $flop_fanout
detailed_placement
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
