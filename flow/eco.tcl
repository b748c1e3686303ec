# ECO on the routed layout: time it on extracted parasitics and repair what
# still misses, then route the touched nets again
source [file dirname [info script]]/settings.tcl
load_scenes 10_trim {func shift} {} 1 $results_dir/10_trim.spef

set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_trunk_layers
foreach mode [dict keys $mode_sdc] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
report_scenes $results_dir/eco_before.rpt

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
global_route -start_incremental

repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_hold_missed $eco_hold_margin
detailed_placement
global_route -end_incremental
write_hold_buffers $results_dir/hold_buffers_eco.tsv $before

# New and moved cells get their wires here
detailed_route -output_drc $results_dir/eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
read_extracted_parasitics $results_dir/11_eco.spef

# Hold padding of the pin-timed inputs, right-sized on the routed wires
# The repair sizes a chain by the estimated delay of its new buffers, and
# the sample inputs' chains came out over 30 ps above the margin at FF once
# routed and extracted. Buffers are taken off the register end of each
# chain while every scene keeps the margin and 2 ps.
proc stage_delays {path} {
  set delays {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      dict set delays [get_full_name [get_property $pin instance]] [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  return $delays
}

set keep [expr {$eco_hold_margin + 2}]
set taken {}
set endpoints {}
foreach port [get_ports $pin_timed_inputs] {
  set net [[$block findBTerm [get_name $port]] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
    if {[llength $loads] != 1} { error "[get_name $port]: [llength $loads] loads on [$net getName]" }
    set load [lindex $loads 0]
    if {![string match BUF* [[[$load getInst] getMaster] getName]]} break
    set net [[[$load getInst] findITerm Y] getNet]
  }
  set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  set slacks {}
  set delays {}
  foreach scene [get_scenes] {
    set path [lindex [find_timing_paths -to $pin -path_delay min -scenes [get_name $scene]] 0]
    if {$path eq ""} continue
    dict set slacks [get_name $scene] [get_property $path slack]
    dict set delays [get_name $scene] [stage_delays $path]
  }
  if {![dict size $slacks]} { error "[get_name $port]: no hold path to [get_full_name $pin]" }
  set net [[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] findITerm D]
  set cell [[[$net getNet] getFirstOutput] getInst]
  set removed 0
  while {[string match hold* [$cell getName]]} {
    set fits 1
    dict for {scene slack} $slacks {
      set delay [dict get $delays $scene [$cell getName]]
      if {$slack - $delay < $keep} { set fits 0 }
    }
    if {!$fits} break
    dict for {scene slack} $slacks {
      dict set slacks $scene [expr {$slack - [dict get $delays $scene [$cell getName]]}]
    }
    lappend taken [$cell getName]
    incr removed
    set cell [[[[$cell findITerm A] getNet] getFirstOutput] getInst]
  }
  if {$removed} { lappend endpoints $pin }
  puts [format "%s: %d hold buffers taken off, hold slack then %.1f ps at least" [get_name $port] $removed \
    [tcl::mathfunc::min {*}[dict values $slacks]]]
}
if {[llength $taken]} {
  global_route -start_incremental
  remove_buffers $taken
  foreach pin $endpoints {
    set iterm [[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] findITerm D]
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $results_dir/eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
  read_extracted_parasitics $results_dir/11_eco.spef
  foreach pin $endpoints {
    set slack [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
    if {$slack < $eco_hold_margin} { error "[get_full_name $pin] holds by $slack ps after its chain was cut back" }
  }
}
report_scenes $results_dir/eco_timing.rpt
check_placement
report_design_area
save_checkpoint 11_eco
