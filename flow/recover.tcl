# Leakage recovery on the routed layout
source [file dirname [info script]]/settings.tcl

# Settings
# Cells keep at least this much setup slack at SS when they take a higher
# Vt (ps). The derivation is in doc/floorplan.rst.
set recover_setup_margin 20
# An end inside the margin may lose this much, for the clock arrivals that
# the registers' swaps move (ps)
set recover_tolerance 0.25
# Registers, barred from repair's sizing, are swapped here too
set recover_registers {SDF*}

load_scenes 11_eco {func shift} {} 1 $results_dir/11_eco.spef

set block [ord::get_db_block]

# Signal nets without detailed wires, which must stay as many
proc unwired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr count }
  }
  return $count
}
set unwired_before [unwired_nets]
set violations_before [design_rule_violations]
foreach mode [dict keys $mode_sdc] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
report_scenes $results_dir/recover_before.rpt

# Clock arrival at every register's clock pin, to show what the swaps move
proc pin_arrivals {scene} {
  set arrivals {}
  foreach clock [get_clocks *] {
    set head "([get_name $clock] ^) r "
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[get_property [$pin instance] ref_name] in $::macro_masters} continue
      with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
      set at [string first $head $text]
      if {$at < 0} continue
      if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $arrivals
}
set_mode func
foreach corner $corner_names { set arrivals_before($corner) [pin_arrivals func_$corner] }
set setup_floor [expr {min($recover_setup_margin, [worst_slack -max])}]
set hold_floor [expr {min($eco_hold_margin, [worst_slack -min])}]

# Slack of each end inside the margin before the stage
proc ends_inside_margin {} {
  find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::recover_setup_margin
}
set ends_before {}
foreach path [ends_inside_margin] {
  dict set ends_before [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

# Worst paths of the ends that lost slack inside the margin, below their
# own slack before the stage
proc lost_ends {} {
  global ends_before recover_setup_margin recover_tolerance
  set lost {}
  foreach path [ends_inside_margin] {
    set end [get_full_name [get_property $path endpoint]]
    set floor $recover_setup_margin
    if {[dict exists $ends_before $end]} { set floor [expr {min($floor, [dict get $ends_before $end])}] }
    if {[get_property $path slack] < $floor - $recover_tolerance} { lappend lost $path }
  }
  return $lost
}

unset_dont_use $recover_registers

# Candidates
# Every cell of a Vt below RVT, apart from the clock network (its delays
# set the insertion window and the port registers' window), the spares
# (LVT, for the ECOs to come), the cells under dont_touch (port buffers),
# ties and the physical cells.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set clock_cells [[$iterm getInst] getName] 1 }
  }
}
foreach pin [get_pins -hierarchical */GCLK] { dict set clock_cells [get_full_name [get_property $pin instance]] 1 }

proc worst_pin_slack {pins side} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

set candidates {}
set kept_out {clock 0 spare 0 dont_touch 0 tie 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base vt]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} continue
  set name [$inst getName]
  if {[dict exists $clock_cells $name]} { dict incr kept_out clock; continue }
  if {[string match spare_* $name]} { dict incr kept_out spare; continue }
  if {[$inst isDoNotTouch]} { dict incr kept_out dont_touch; continue }
  if {[regexp {^TIE} $base]} { dict incr kept_out tie; continue }
  set slack [worst_pin_slack [get_pins -of_objects [get_cells $name]] max]
  if {$slack < $recover_setup_margin} continue
  lappend candidates [list $name $base $vt $slack]
}
puts "candidates: [llength $candidates] (kept out: $kept_out)"

# One cell at a time, from the most slack down
# A swap slows the cell, so it stands only if every path through the cell
# keeps the setup margin. A higher Vt has less input capacitance, so the
# cell's drivers get no slower. The timer carries the worst slew into a
# gate's output whatever input it came from, so a slower output slew also
# slows the other paths through the gates it drives: their outputs must not
# lose slack inside the margin. A register's hold time changes too, so its
# data pins must also keep the hold floor.
proc fanout_outputs {name} {
  set pins {}
  foreach output [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq "" || $net eq "NULL"} continue
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set load_cell [get_property $load instance]
      foreach pin [get_pins -of_objects $load_cell -filter "direction == output"] { lappend pins $pin }
    }
  }
  return $pins
}

proc swap_fits {name register fanout before} {
  global recover_setup_margin hold_floor
  set pins [get_pins -of_objects [get_cells $name]]
  if {[worst_pin_slack $pins max] < $recover_setup_margin} { return 0 }
  foreach pin $fanout slack $before {
    set now [get_property $pin slack_max]
    if {$now ne "" && $now < $recover_setup_margin && $now < $slack} { return 0 }
  }
  if {$register && [worst_pin_slack [get_pins -of_objects [get_cells $name] -filter "direction == input"] min] < $hold_floor} {
    return 0
  }
  return 1
}

set swapped {}
foreach candidate [lsort -real -decreasing -index 3 $candidates] {
  lassign $candidate name base vt slack
  set register [regexp {^(SDF|DFF|DLL|DHL)} $base]
  set targets [expr {$vt eq "SL" ? {R L} : {R}}]
  set fanout [fanout_outputs $name]
  set before {}
  foreach pin $fanout { lappend before [get_property $pin slack_max] }
  set placed ""
  foreach target $targets {
    replace_cell $name ${base}_ASAP7_75t_$target
    if {[swap_fits $name $register $fanout $before]} {
      set placed $target
      break
    }
  }
  if {$placed eq ""} {
    replace_cell $name ${base}_ASAP7_75t_$vt
    continue
  }
  dict set swapped $name [list $base $vt $placed $slack]
}
puts "swaps: [dict size $swapped]"

set swap_list [open $results_dir/recover_swaps.tsv w]
puts $swap_list "instance\tfrom\tto\tslack_before_ps"
set swaps {}
dict for {name swap} $swapped {
  lassign $swap base vt placed slack
  dict incr swaps "$vt>$placed"
  puts $swap_list [format "%s\t%s\t%s\t%.2f" $name $vt $placed $slack]
}
close $swap_list
puts "swaps by Vt: $swaps"
set_dont_use $recover_registers

# The wires are as they were, so the ECO stage's parasitics would still hold.
# They are extracted again all the same, from the swapped layout.
read_extracted_parasitics $results_dir/11_recover.spef
report_scenes $results_dir/recover_timing.rpt

set_mode func
set out [open $results_dir/recover_arrivals.tsv w]
puts $out "pin\tcorner\tbefore_ps\tafter_ps"
foreach corner $corner_names {
  set after [pin_arrivals func_$corner]
  set largest 0
  dict for {pin before} $arrivals_before($corner) {
    if {![dict exists $after $pin]} { error "no clock arrival at $pin after recovery" }
    set shift [expr {[dict get $after $pin] - $before}]
    if {abs($shift) > abs($largest)} { set largest $shift }
    puts $out [format "%s\t%s\t%.4f\t%.4f" $pin $corner $before [dict get $after $pin]]
  }
  puts [format "clock arrivals at %s: %d pins, largest shift %+.4f ps" $corner [dict size $after] $largest]
}
close $out
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pin} \
  -digits 2 > $results_dir/recover_worst_paths.rpt
set lost [lost_ends]
foreach path $lost {
  puts [format "end %s at %.2f ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
if {[llength $lost]} { error "[llength $lost] ends lost setup slack inside the margin" }
if {[worst_slack -max] < $setup_floor - $recover_tolerance} {
  error "setup slack [worst_slack -max] ps after recovery, under $setup_floor ps"
}
if {[worst_slack -min] < $hold_floor} {
  error "hold slack [worst_slack -min] ps after recovery, under $hold_floor ps"
}
set unwired_after [unwired_nets]
puts "signal nets without detailed wires: $unwired_before before, $unwired_after after"
if {$unwired_after > $unwired_before} { error "the swaps left [expr {$unwired_after - $unwired_before}] nets without wires" }
set violations_after [design_rule_violations]
puts "pins over a slew or capacitance limit: $violations_before before, $violations_after after"
if {$violations_after} { error "$violations_after pins over a slew or capacitance limit" }
check_placement
report_design_area
save_checkpoint 11_recover
