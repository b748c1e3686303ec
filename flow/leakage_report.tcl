# Leakage of every standard cell at one corner, with its kind, unit and setup slack
source [file dirname [info script]]/settings.tcl
set corner $::env(REPORT_CORNER)
set checkpoint 11_eco
if {[info exists ::env(LEAKAGE_CHECKPOINT)] && $::env(LEAKAGE_CHECKPOINT) ne ""} {
  set checkpoint $::env(LEAKAGE_CHECKPOINT)
}
set started [clock milliseconds]

proc elapsed {step} {
  puts [format "%-24s %6.1f s" $step [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Only func mode is loaded, so that a pin's slack is the func-mode figure
load_scenes $checkpoint {func} [list $corner] 1 $results_dir/$checkpoint.spef
set_mode func
set_propagated_clock [all_clocks]
elapsed loaded

set out_dir $results_dir/leakage_$checkpoint
if {[info exists ::env(LEAKAGE_DIR)] && $::env(LEAKAGE_DIR) ne ""} { set out_dir $::env(LEAKAGE_DIR) }
set out_dir $out_dir/$corner
file mkdir $out_dir
set block [ord::get_db_block]

# Leakage by group
with_output_to_variable power { report_power -scene func_$corner -format json -digits 6 }
foreach group {Sequential Combinational Clock} {
  if {![regexp "\"$group\": \\{\[^\\}\]*\"leakage\": (\[-0-9.e+\]+)" $power -> leakage($group)]} {
    error "no leakage of $group in the power report"
  }
}
set group_total [expr {$leakage(Sequential) + $leakage(Combinational) + $leakage(Clock)}]

# Leakage by instance
# The ASAP7 Liberty has no cell_leakage_power and the timer shows no leakage
# property of a cell, so the figure comes from the instance listing, which
# weighs each state's leakage by its probability.
with_output_to_variable listing { report_power -scene func_$corner -instances [get_cells *] -digits 6 }
set instance_leakage [dict create]
foreach line [split $listing \n] {
  if {[scan $line "%g %g %g %g %s%n" internal switching leaked total name end] != 6} continue
  if {$end != [string length [string trimright $line]]} continue
  dict set instance_leakage $name $leaked
}
if {[dict size $instance_leakage] != [llength [$block getInsts]]} {
  error "power listing has [dict size $instance_leakage] instances, the layout [llength [$block getInsts]]"
}
elapsed "leakage read"

# Hold buffers that the repairs added
set hold_buffers [dict create]
foreach stage {repair groute eco} {
  set in [open $results_dir/hold_buffers_$stage.tsv]
  gets $in
  while {[gets $in line] >= 0} { dict set hold_buffers [lindex [split $line \t] 0] 1 }
  close $in
}

proc hierarchy_unit {name} {
  set levels [lrange [split $name .] 0 end-1]
  if {[llength $levels] == 0} { return "" }
  if {[lindex $levels 0] eq "u_channelizer" && [llength $levels] > 1} {
    return [join [lrange $levels 0 1] .]
  }
  return [lindex $levels 0]
}

proc on_port_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} { return 1 }
  }
  return 0
}

# Kind of each cell
# Clock gates and registers are told apart before the tree because their
# clock pins sit on the clock network too. A buffer or inverter is on the
# tree when its output carries a clock in the timer.
set kinds [dict create]
set tree_unnamed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
  set name [$inst getName]
  set cell [sta::db_inst_to_sta $inst]
  if {[string match spare_* $name]} {
    set kind spare
  } elseif {[dict exists $hold_buffers $name]} {
    set kind hold
  } elseif {[string match ICG* $master_name] || [get_property $cell is_clock_gate]} {
    set kind clock_gate
  } elseif {[get_property $cell is_sequential]} {
    set kind register
  } elseif {([get_property $cell is_buffer] || [get_property $cell is_inverter]) &&
            [llength [get_property [lindex [get_pins -of_objects $cell -filter "direction == output"] 0] clocks]]} {
    set kind tree
    if {![string match clk* $name]} { incr tree_unnamed }
  } elseif {[string match port_buffer_* $name] || ([get_property $cell is_buffer] && [on_port_net $inst])} {
    set kind port
  } elseif {[regexp {^TIE(HI|LO)} $master_name]} {
    set kind tie
  } else {
    set kind logic
  }
  dict set kinds $name $kind
}
puts "tree cells not named clk*: $tree_unnamed"
dict for {name kind} $kinds {
  if {[string match clk* $name] && $kind ne "tree"} { puts "named as a tree cell but off the clock network: $name" }
}
elapsed "kinds found"

# Worst setup slack through each cell, and the endpoint of that path
proc worst_slack {cell} {
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc endpoint_unit {cell} {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {$outputs eq ""} { return untimed }
  set path [lindex [find_timing_paths -path_delay max -through $outputs -sort_by_slack] 0]
  if {$path eq ""} { return untimed }
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} { return ports }
  set unit [hierarchy_unit [[sta::sta_to_db_inst [$end instance]] getName]]
  return [expr {$unit eq "" ? "top" : $unit}]
}

# Units
# A cell that kept its hierarchical name takes the unit of that name. The
# synthesized logic, the hold buffers and the lockup latches have flat names,
# so they take the unit of the end of their worst setup path.
set units [dict create]
dict for {name kind} $kinds {
  set unit [hierarchy_unit $name]
  if {$unit ne ""} { dict set units $name $unit }
}
dict for {name kind} $kinds {
  if {[dict exists $units $name]} continue
  switch $kind {
    tree { dict set units $name clock }
    spare { dict set units $name spares }
    default { dict set units $name [endpoint_unit [sta::db_inst_to_sta [$block findInst $name]]] }
  }
}
elapsed "units found"

# Cell table
set out [open $out_dir/cells.tsv w]
puts $out "instance\tmaster\tvt\tkind\tunit\tleakage_nw\tsetup_slack_ps"
set listed_total 0.0
set no_path 0
dict for {name kind} $kinds {
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} { error "no Vt in the master of $name ($master_name)" }
  set leaked [dict get $instance_leakage $name]
  set listed_total [expr {$listed_total + $leaked}]
  set slack [worst_slack [sta::db_inst_to_sta $inst]]
  if {$slack eq ""} {
    incr no_path
  } else {
    set slack [format %.2f $slack]
  }
  puts $out [format "%s\t%s\t%s\t%s\t%s\t%.4f\t%s" $name $master_name $vt $kind [dict get $units $name] \
    [expr {$leaked * 1e9}] $slack]
}
close $out
elapsed "table written"

# Per-instance sum against the group figures
set difference [expr {($listed_total - $group_total) / $group_total}]
puts [format "cells %d, without a path %d" [dict size $kinds] $no_path]
puts [format "leakage at %s: cells %.3f uW, groups %.3f uW (%+.3f%%)" $corner \
  [expr {$listed_total * 1e6}] [expr {$group_total * 1e6}] [expr {100 * $difference}]]
set summary [open $out_dir/check.tsv w]
puts $summary "corner\tcheckpoint\tcells\tno_path\tcells_uw\tgroups_uw\tdifference_percent\tseconds"
puts $summary [format "%s\t%s\t%d\t%d\t%.3f\t%.3f\t%.4f\t%.1f" $corner $checkpoint [dict size $kinds] $no_path \
  [expr {$listed_total * 1e6}] [expr {$group_total * 1e6}] [expr {100 * $difference}] \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
close $summary
if {abs($difference) > 0.005} {
  error [format "cell leakage differs from the power groups by %.2f%%" [expr {100 * $difference}]]
}
puts "leakage table written to $out_dir/cells.tsv"
