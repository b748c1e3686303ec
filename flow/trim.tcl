# Insertion trim on the routed layout
source [file dirname [info script]]/settings.tcl
load_scenes 10_route {func} {ss ff}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_trunk_layers
set_mode func
set_propagated_clock [all_clocks]

# The net that the last lift cell drives
proc root_net {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clkbuf_lift_${clock}_* [[$iterm getInst] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} { return $net }
    set net $next
  }
  error "no end to the lift of $clock"
}

proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "[$net getName] has no wire" }
  expr {[$wire getLength] / double($::dbu)}
}

proc routed_middles {} {
  global results_dir
  read_extracted_parasitics $results_dir/trim.spef
  insertion_middles
}

proc route_length {net length} {
  global min_layer max_layer clock_trunk_layers results_dir
  hold_net_route [$net getName] $clock_trunk_layers $length
  global_route -start_incremental
  odb::dbWire_destroy [$net getWire]
  global_route -end_incremental
  detailed_route -output_drc $results_dir/trim_drc.rpt -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer -verbose 0
}

file delete $results_dir/trim_drc.rpt
set out [open $results_dir/trim.rpt w]
puts $out [format "%-9s %4s %10s %10s %10s" clock step length_um middle_ps miss_ps]
set aim $clock_insertion_target
set middles [routed_middles]

# Secant steps from the routed length, on the clocks that the window
# binds. The first step takes 0.45 ps/um, as a trial on run 10's clk_smp
# root wire gave from 230 to 260 um. clk_ring keeps the length that the
# tree stage gave it, since no window applies to it.
foreach clock {clk_smp clk_fab} {
  set net [root_net $clock]
  set driver [[$net getFirstOutput] getInst]
  set root [[lindex [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]] 0] getInst]
  lassign [$driver getLocation] driver_x driver_y
  lassign [$root getLocation] root_x root_y
  set straight($clock) [expr {(abs($driver_x - $root_x) + abs($driver_y - $root_y)) / double($dbu)}]
  set lengths [list [routed_length $net]]
  set found [list [dict get $middles $clock]]
  set slope 0.45
  for {set step 0} {1} {incr step} {
    set length [lindex $lengths end]
    set middle [lindex $found end]
    puts $out [format "%-9s %4d %10.1f %10.1f %+10.1f" $clock $step $length $middle [expr {$middle - $aim}]]
    flush $out
    if {abs($middle - $aim) <= $clock_trim_tolerance} break
    if {$step == 8} {
      close $out
      error "$clock: the trim did not converge"
    }
    if {[llength $lengths] > 1 && abs($length - [lindex $lengths end-1]) > 0.1} {
      set slope [expr {([lindex $found end] - [lindex $found end-1]) / ($length - [lindex $lengths end-1])}]
    }
    if {$slope <= 0} {
      close $out
      error "$clock: a longer wire into the root does not delay the clock"
    }
    set next [expr {$length + ($aim - $middle) / $slope}]
    if {$next <= $straight($clock)} {
      close $out
      error "$clock: the middle lies over the target with the wire into the root at its straight length"
    }
    route_length $net $next
    set net [root_net $clock]
    lappend lengths [routed_length $net]
    set middles [routed_middles]
    lappend found [dict get $middles $clock]
  }
}
close $out

if {[file exists $results_dir/trim_drc.rpt] && [file size $results_dir/trim_drc.rpt] > 0} {
  error "routing violations after the trim, in $results_dir/trim_drc.rpt"
}

foreach scene {func_ss func_ff} {
  dict for {clock times} [clock_arrivals $scene] {
    puts [format "%s %s: sinks at %.1f to %.1f ps" $scene $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# Parasitics of the trimmed layout, for the ECO stage to read before its
# constraints
read_extracted_parasitics $results_dir/10_trim.spef
save_checkpoint 10_trim
