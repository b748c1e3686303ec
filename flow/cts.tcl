# Clock trees, with the memory clock pins hung on the register trees
source [file dirname [info script]]/settings.tcl
load_scenes 6_dplace func $clock_aim_corners 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Memory clock pins off the tree
# Left on, the tree builder gives the memories a tree of their own that
# arrives well ahead of the registers, which then need hold buffers on every
# memory input. They are joined to the nearest leaf after the tree is built.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend memory_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "memory clock pins taken off: [llength $memory_clocks]"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_sink_cluster -max_skew $clock_max_skew

# The port that a clock net hangs from through tree buffers alone, or
# nothing behind a clock gate
proc ungated_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Leaf buffers that drive flops with no clock gate above them, by clock port
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set root [ungated_root $net]
  if {$root eq ""} continue
  dict set leaves $root [$buffer getName] $buffer
}

# Each memory clock pin gets a leaf buffer of its own, a sibling of the
# nearest leaf of its clock, so it sits at the depth of the registers and is
# not loaded with a long wire.
set memory_index 0
foreach entry $memory_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance inf
  dict for {name buffer} [dict get $leaves $root] {
    lassign [$buffer getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf of $root for [[$iterm getInst] getName]" }
  set parent [[$best findITerm A] getNet]
  set sibling [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] clkbuf_memory_$memory_index]
  $sibling setLocation $x $y
  $sibling setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block clknet_memory_$memory_index]
  $leaf_net setSigType CLOCK
  [$sibling findITerm A] connect $parent
  [$sibling findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  puts [format "%s/%s on a sibling of %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr memory_index
}
global_connect

# Insertion target
# The tree itself comes out under the target. A chain of buffers at each
# root makes up the difference, which moves every sink of that clock alike
# and leaves the skew as it was.
proc aimed_means {} {
  set found {}
  foreach corner $::clock_aim_corners {
    dict for {clock mean} [clock_means func_$corner] { dict lappend found $clock $mean }
  }
  dict map {clock values} $found { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
}

estimate_parasitics -placement
set means [aimed_means]
puts "tree alone, mean over $clock_aim_corners: $means"
foreach clock $clock_domains {
  set port [$block findBTerm $clock]
  lassign [$port getFirstPinLocation] found port_x port_y
  set location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu + 2.0}]]
  set stages 0
  set aim [expr {$clock_insertion_target + $clock_estimate_margin - $clock_lift_step / 2}]
  while {[dict get $means $clock] < $aim && $stages < 20} {
    insert_buffer -buffer_cell $clock_lift_buffer -net [[$port getNet] getName] -location $location \
      -buffer_name clkbuf_lift_${clock}_$stages -net_name clknet_lift_${clock}_$stages
    incr stages
    estimate_parasitics -placement
    set means [aimed_means]
  }
  puts [format "%s: %d root stages, mean arrival %.1f ps over %s" $clock $stages [dict get $means $clock] $clock_aim_corners]
}

# Constraints again, with port budgets from the tree
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]

detailed_placement
check_placement
estimate_parasitics -placement
report_cts -out_file $results_dir/cts.rpt
foreach scene [lmap corner $clock_aim_corners { string cat func_ $corner }] {
  puts "$scene mean arrivals: [clock_means $scene]"
  report_clock_latency -scenes $scene -digits 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_checkpoint 7_cts
