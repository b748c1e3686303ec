# Clock trees, with the memory clock pins hung on the register trees
source [file dirname [info script]]/settings.tcl
load_scenes 6_dplace func {ss ff} 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_trunk_layers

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

# Clock gates in SLVT, like the tree
# Synthesis gives RVT gates, whose delay moves more between SS and FF than
# the tree's. The tree balances the gated branches at one corner, and at FF
# the 5,300 gated registers then came 8 ps ahead of the others.
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICG\w+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    incr swapped
  }
}
puts "clock gates moved to SLVT: $swapped"

build_clock_tree $clock_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_sink_cluster -sink_clustering_max_diameter $clock_sink_diameter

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
proc aimed_middle {clock} {
  detailed_placement
  estimate_parasitics -placement
  dict get [insertion_middles] $clock
}

# Lift waypoints
# The first waypoint stands at the corner of the die's far edge that lies
# farther from the port, so that the port buffer drives the longest wire,
# and further ones alternate between the two far corners. A waypoint over a
# macro is legalized beside it before the lift is timed.
proc waypoint {clock index} {
  global block dbu
  lassign [[$block findBTerm $clock] getFirstPinLocation] found port_x port_y
  set die [$block getDieArea]
  set margin [expr {round($::clock_lift_margin * $dbu)}]
  set left [expr {[$die xMin] + $margin}]
  set right [expr {[$die xMax] - $margin}]
  set far_x [expr {$port_x - [$die xMin] > [$die xMax] - $port_x ? $left : $right}]
  set near_x [expr {$far_x == $left ? $right : $left}]
  set far_y [expr {$port_y - [$die yMin] > [$die yMax] - $port_y ? [$die yMin] + $margin : [$die yMax] - $margin}]
  list [expr {$index % 2 ? $near_x : $far_x}] $far_y
}

proc port_point {clock} {
  global block dbu
  lassign [[$block findBTerm $clock] getFirstPinLocation] found port_x port_y
  set die [$block getDieArea]
  set step [expr {round(2.0 * $dbu)}]
  list $port_x [expr {$port_y - [$die yMin] < [$die yMax] - $port_y ? $port_y + $step : $port_y - $step}]
}

# Lift cell after the last one, driving the root
proc lift_buffer {net name xy} {
  global block dbu clock_lift_buffer clock_trunk_layers
  set location [lmap value $xy { expr {double($value) / $dbu} }]
  set added [insert_buffer -buffer_cell $clock_lift_buffer -net $net -location $location \
    -buffer_name $name -net_name [string map {clkbuf clknet} $name]]
  set inst [$block findInst [get_full_name $added]]
  # The lift wires keep the default spacing, so they carry the most delay
  # for their length.
  set output [[$inst findITerm Y] getNet]
  $output setNonDefaultRule NULL
  hold_net_route [$output getName] $clock_trunk_layers 0
  return $inst
}

proc lengthened_middle {clock net length} {
  hold_net_route $net $::clock_trunk_layers $length
  estimate_parasitics -placement
  dict get [insertion_middles] $clock
}

set aim $clock_insertion_target
estimate_parasitics -placement
puts "tree alone, middle of the latest SS and earliest FF arrival: [insertion_middles]"

# Lift
# Waypoints go in while more is missing than the wire into the root can
# make up. One that passes the aim is moved back along the line from the
# cell before it. The wire into the root is then lengthened by what is still
# missing, by the estimate scaled with the gain of its turns.
foreach clock $clock_domains {
  set port_net [[[$block findBTerm $clock] getNet] getName]
  set tail [lift_buffer $port_net clkbuf_lift_${clock}_port [port_point $clock]]
  set start [port_point $clock]
  set middle [aimed_middle $clock]
  set waypoints 0
  while {$aim - $middle > $clock_turns_reach && $waypoints < 8} {
    set target [waypoint $clock $waypoints]
    set inst [lift_buffer [[[$tail findITerm Y] getNet] getName] clkbuf_lift_${clock}_$waypoints $target]
    incr waypoints
    set middle [aimed_middle $clock]
    lassign [$inst getLocation] placed_x placed_y
    puts [format "%s waypoint %d: aimed at %.1f %.1f, placed at %.1f %.1f, middle arrival %.1f ps" $clock $waypoints \
      [expr {[lindex $target 0] / double($dbu)}] [expr {[lindex $target 1] / double($dbu)}] \
      [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}] $middle]
    if {$middle > $aim + $clock_lift_tolerance} {
      set low 0.0
      set high 1.0
      for {set step 0} {$step < 12 && abs($middle - $aim) > $clock_lift_tolerance} {incr step} {
        set fraction [expr {($low + $high) / 2}]
        $inst setLocation {*}[lmap from $start to $target { expr {round($from + $fraction * ($to - $from))} }]
        set middle [aimed_middle $clock]
        puts [format "%s waypoint %d moved back to %.4f of its line, middle arrival %.1f ps" $clock $waypoints \
          $fraction $middle]
        if {$middle > $aim} { set high $fraction } else { set low $fraction }
      }
      # The halving can end over the aim when legalization moves the waypoint
      # past a macro (clk_ring in run 17). We put it back at the last place
      # under the aim and let the wire into the root make up the rest.
      if {$middle > $aim + $clock_lift_tolerance} {
        $inst setLocation {*}[lmap from $start to $target { expr {round($from + $low * ($to - $from))} }]
        set middle [aimed_middle $clock]
        puts [format "%s waypoint %d back at %.4f of its line, middle arrival %.1f ps" $clock $waypoints $low $middle]
      }
    }
    set start [$inst getLocation]
    set tail $inst
  }
  if {$middle > $aim + $clock_lift_tolerance || $aim - $middle > $clock_turns_reach} {
    error "$clock: the lift ends at a middle arrival of $middle ps, which the wire into the root cannot bring to $aim ps"
  }

  # Length of the wire into the root, by the secant method on the scaled
  # estimate, from its straight length
  set net [[[$tail findITerm Y] getNet] getName]
  set root_pin [lindex [lsearch -all -inline -not [[$block findNet $net] getITerms] [$tail findITerm Y]] 0]
  lassign [$tail getLocation] tail_x tail_y
  lassign [[$root_pin getInst] getLocation] root_x root_y
  set straight [expr {(abs($tail_x - $root_x) + abs($tail_y - $root_y)) / double($dbu)}]
  set natural $middle
  set length 0.0
  if {$aim - $middle > $clock_lift_tolerance} {
    set lengths [list $straight [expr {$straight + 100.0}]]
    set predicted [list $natural]
    set length [lindex $lengths 1]
    for {set step 0} {$step < 8} {incr step} {
      set estimate [lengthened_middle $clock $net $length]
      set middle [expr {$natural + $clock_turns_gain * ($estimate - $natural)}]
      lappend predicted $middle
      puts [format "%s: wire into the root %.1f um, estimate %.1f ps, with the gain %.1f ps" $clock $length $estimate $middle]
      if {abs($middle - $aim) <= $clock_lift_tolerance} break
      lassign [lrange $lengths end-1 end] previous_length last_length
      lassign [lrange $predicted end-1 end] previous_middle last_middle
      set slope [expr {($last_middle - $previous_middle) / ($last_length - $previous_length)}]
      if {$slope <= 0} { error "$clock: lengthening the wire into the root does not delay the clock" }
      set length [expr {max($straight, $last_length + ($aim - $last_middle) / $slope)}]
      lappend lengths $length
    }
    if {abs($middle - $aim) > $clock_lift_tolerance} { error "$clock: the wire into the root found no length" }
  }
  puts [format "%s: %d waypoints, wire into the root %.1f um (straight %.1f), middle arrival %.1f ps" $clock $waypoints \
    $length $straight $middle]
}

# Constraints again, with port budgets from the tree
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]

detailed_placement
check_placement
estimate_parasitics -placement
report_cts -out_file $results_dir/cts.rpt
foreach scene {func_ss func_ff} {
  dict for {clock times} [clock_arrivals $scene] {
    puts [format "%s %s: sinks at %.1f to %.1f ps, mean %.1f" $scene $clock [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  report_clock_latency -scenes $scene -digits 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_checkpoint 7_cts
