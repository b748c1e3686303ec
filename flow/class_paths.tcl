# Setup endpoints of one stage at SS, by class and unit
source [file dirname [info script]]/settings.tcl
set stage $::env(CLASS_STAGE)
set slack_max 0
if {[info exists ::env(CLASS_SLACK_MAX)] && $::env(CLASS_SLACK_MAX) ne ""} { set slack_max $::env(CLASS_SLACK_MAX) }
set table [expr {$slack_max == 0 ? $stage : "${stage}_within_$slack_max"}]
set out_dir $results_dir/paths
file mkdir $out_dir

# Timing as the stage saw it
# Detailed placement is timed with ideal clocks, as its own stage timed it.
# Global routing is done again here, since the checkpoint keeps no routes.
if {$stage eq "6_dplace"} {
  load_checkpoint $stage
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_trunk_layers
  estimate_parasitics -placement
  set scene_args {}
} else {
  set spef [expr {[string match 11_* $stage] ? "$results_dir/$stage.spef" : ""}]
  load_scenes $stage {func shift} {} 1 $spef
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_trunk_layers
  foreach mode [dict keys $mode_sdc] {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
  if {$stage eq "9_groute"} {
    set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
    global_route
    estimate_parasitics -global_routing
  } elseif {$spef eq ""} {
    estimate_parasitics -placement
  }
  set scene_args {-scenes func_ss}
}

# Units as the floorplan counts them, with u_channelizer split
proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] < 2 || ![string match u_* [lindex $parts 0]]} { return top }
  set unit [lindex $parts 0]
  if {$unit eq "u_channelizer" && [llength $parts] > 2 && [string match u_* [lindex $parts 1]]} {
    append unit .[lindex $parts 1]
  }
  return $unit
}

proc vt_of {cell} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} { return $vt }
  return ""
}

# Resets under set_max_delay start unclocked
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} { return none }
  return [get_name $clock]
}

# Path class, the first that applies
# Scan inputs are timed in func mode too, so they get a class of their own.
proc classify {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [clock_name [get_property $path startpoint_clock]]
  set capture [clock_name [get_property $path endpoint_clock]]
  set start_inst [expr {[get_property $start is_port] ? "" : [get_property $start instance]}]
  set end_inst [expr {[get_property $end is_port] ? "" : [get_property $end instance]}]
  set start_name [expr {$start_inst eq "" ? [get_full_name $start] : [get_full_name $start_inst]}]
  set end_name [expr {$end_inst eq "" ? [get_full_name $end] : [get_full_name $end_inst]}]
  set start_unit [expr {$start_inst eq "" ? "port" : [unit_of $start_name]}]
  set end_unit [expr {$end_inst eq "" ? "port" : [unit_of $end_name]}]

  if {$start_inst eq ""} {
    set class port
    set detail "in [get_full_name $start]"
  } elseif {$end_inst eq ""} {
    set class port
    set detail "out [get_full_name $end]"
  } elseif {[get_name [get_property $end liberty_port]] eq "SI"} {
    set class scan_in
    set detail "$launch>$capture"
  } elseif {$launch ne $capture} {
    set detail "$launch>$capture"
    if {$launch eq "clk_smp" && $capture eq "clk_fab"} {
      set class smp_to_fab
    } elseif {$launch eq "clk_fab" && $capture eq "clk_smp"} {
      set class fab_to_smp
    } else {
      set class ring_crossing
    }
  } elseif {[get_property $end_inst ref_name] in $::macro_masters} {
    set class memory
    set detail "into [get_property $end_inst ref_name]/[get_name [get_property $end liberty_port]]"
  } elseif {[get_property $start_inst ref_name] in $::macro_masters} {
    set class memory
    set detail "out of [get_property $start_inst ref_name]/[get_name [get_property $start liberty_port]]"
  } elseif {[string match ICG* [get_property $end_inst ref_name]]} {
    set class cg_enable
    set detail [get_name [get_property $end liberty_port]]
  } elseif {$start_unit ne $end_unit} {
    set class between_units
    set detail "$start_unit>$end_unit"
  } else {
    set class inside_unit
    set detail $end_unit
  }
  list $class $detail $launch $capture $start_name $end_name $start_unit $end_unit $start_inst
}

# Cells after the launching register, with cell and wire delay
proc path_cells {path start_inst} {
  set seen {}
  set cells {}
  set buffers 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  array set vt_count {R 0 L 0 SL 0}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set output [expr {![get_property $pin is_port] && [get_property $pin direction] eq "output"}]
    if {$previous ne ""} {
      if {$output} {
        set cell_delay [expr {$cell_delay + $arrival - $previous}]
      } else {
        set wire_delay [expr {$wire_delay + $arrival - $previous}]
      }
    }
    set previous $arrival
    if {!$output} continue

    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    if {$start_inst ne "" && $name eq [get_full_name $start_inst]} continue
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set cell [get_property $inst ref_name]
    lappend cells [regsub {_ASAP7_75t_} $cell _]
    if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} { incr buffers }
    set vt [vt_of $cell]
    if {$vt ne ""} { incr vt_count($vt) }
  }
  list [llength $cells] $buffers [join $cells ,] "R$vt_count(R)/L$vt_count(L)/SL$vt_count(SL)" \
    [format %.1f $cell_delay] [format %.1f $wire_delay]
}

# Endpoints up to the slack limit
set paths [find_timing_paths {*}$scene_args -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
set out [open $out_dir/$table.tsv w]
puts $out [join {endpoint class detail launch capture start end start_unit end_unit slack_ps arrival_ps
  required_ps depth buffers vt cell_ps wire_ps cells} \t]
set worst {}
foreach path $paths {
  lassign [classify $path] class detail launch capture start_name end_name start_unit end_unit start_inst
  lassign [path_cells $path $start_inst] depth buffers cells vt cell_delay wire_delay
  set endpoint [get_property $path endpoint]
  puts $out [join [list [get_full_name $endpoint] $class $detail $launch $capture $start_name $end_name \
    $start_unit $end_unit [format %.1f [get_property $path slack]] [format %.1f [get_property $path arrival]] \
    [format %.1f [get_property $path required]] $depth $buffers $vt $cell_delay $wire_delay $cells] \t]
  if {![dict exists $worst $class]} { dict set worst $class [list $endpoint $start_inst $end_name] }
}
close $out

# Worst path of each class
set report $out_dir/${table}_worst.rpt
file delete $report
dict for {class found} $worst {
  set handle [open $report a]
  puts $handle "### $class"
  close $handle
  report_checks {*}$scene_args -path_delay max -to [lindex $found 0] -format full_clock \
    -fields {fanout capacitance slew} -digits 1 >> $report
}

# Registers in SLVT
# Repair may not size a scan flop (SDF* is barred), so every register keeps
# the Vt that synthesis gave it. We swap the registers at both ends of each
# class's worst path for a moment and read setup there and the worst hold
# from the launching and into the capturing register.
proc slvt_twin {inst} {
  if {[regexp {^(SDF\w+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base vt]} { return ${base}_ASAP7_75t_SL }
  return ""
}

proc worst_slack_of {args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  expr {$path eq "" ? "" : [format %.1f [get_property $path slack]]}
}

proc register_slacks {pin scene_args launch capture} {
  set hold {}
  if {$launch ne ""} { lappend hold [worst_slack_of -path_delay min -from [get_cells $launch]] }
  if {$capture ne ""} { lappend hold [worst_slack_of -path_delay min -to [get_pins $capture/D]] }
  set hold [lsearch -all -inline -not -exact $hold ""]
  list [worst_slack_of {*}$scene_args -path_delay max -to $pin] \
    [expr {[llength $hold] ? [tcl::mathfunc::min {*}$hold] : ""}]
}

set block [ord::get_db_block]
set out [open $out_dir/${table}_flops.tsv w]
puts $out [join {class endpoint swapped setup_before_ps setup_after_ps hold_before_ps hold_after_ps} \t]
dict for {class found} $worst {
  lassign $found pin start_inst end_name
  set launch [expr {$start_inst eq "" ? "" : [get_full_name $start_inst]}]
  set capture ""
  if {![get_property $pin is_port]} {
    set end_inst [$block findInst $end_name]
    if {$end_inst ne "NULL" && [string match SDF* [[$end_inst getMaster] getName]]} { set capture $end_name }
  }
  set swaps {}
  foreach name [list $launch $capture] {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set twin [slvt_twin $inst]
    if {$twin ne ""} { lappend swaps $inst [[$inst getMaster] getName] $twin }
  }
  if {![llength $swaps]} continue

  lassign [register_slacks $pin $scene_args $launch $capture] setup_before hold_before
  foreach {inst old new} $swaps { $inst swapMaster [[ord::get_db] findMaster $new] }
  lassign [register_slacks $pin $scene_args $launch $capture] setup_after hold_after
  foreach {inst old new} $swaps { $inst swapMaster [[ord::get_db] findMaster $old] }
  set swapped [lmap {inst old new} $swaps { string cat [regsub {_ASAP7_75t_} $old _] > SL }]
  puts $out [join [list $class [get_full_name $pin] [join $swapped ,] $setup_before $setup_after \
    $hold_before $hold_after] \t]
}
close $out

# Margin of each kind of path
# Scan inputs are passed over in every query but the last.
set memories {}
set gate_enables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $macro_masters} { lappend memories [$inst getName] }
  if {[string match ICG* $master]} { lappend gate_enables [$inst getName]/ENA }
}
set memory_inputs [get_pins -quiet [lmap inst $memories { string cat $inst/* }] -filter "direction == input"]
set queries [list \
  ports_in [list -from [all_inputs -no_clocks]] \
  ports_out [list -to [all_outputs]] \
  memory_inputs [list -to $memory_inputs] \
  memory_outputs [list -from [get_cells $memories]] \
  gate_enables [list -to [get_pins $gate_enables]] \
  smp_to_fab [list -from [get_clocks clk_smp] -to [get_clocks clk_fab]] \
  fab_to_smp [list -from [get_clocks clk_fab] -to [get_clocks clk_smp]] \
  ring_to_smp [list -from [get_clocks clk_ring] -to [get_clocks clk_smp]] \
  smp_to_ring [list -from [get_clocks clk_smp] -to [get_clocks clk_ring]] \
  all [list]]
set out [open $out_dir/${table}_kinds.tsv w]
puts $out [join {kind class slack_ps start endpoint depth buffers vt cells} \t]
set report $out_dir/${table}_kinds.rpt
file delete $report
foreach {kind options} $queries {
  set path ""
  foreach candidate [find_timing_paths {*}$scene_args -path_delay max {*}$options -group_path_count 200 \
      -endpoint_path_count 1 -sort_by_slack] {
    set end [get_property $candidate endpoint]
    if {$kind eq "all" || [get_property $end is_port] || [get_name [get_property $end liberty_port]] ne "SI"} {
      set path $candidate
      break
    }
  }
  if {$path eq ""} {
    puts $out [join [list $kind none] \t]
    continue
  }
  lassign [classify $path] class detail launch capture start_name end_name start_unit end_unit start_inst
  lassign [path_cells $path $start_inst] depth buffers cells vt
  puts $out [join [list $kind $class [format %.1f [get_property $path slack]] $start_name \
    [get_full_name [get_property $path endpoint]] $depth $buffers $vt $cells] \t]

  set handle [open $report a]
  puts $handle "### $kind"
  close $handle
  set from [expr {[lindex $options 0] eq "-from" ? [lrange $options 0 1] : {}}]
  report_checks {*}$scene_args -path_delay max {*}$from -to [get_property $path endpoint] \
    -format full_clock -fields {fanout capacitance slew} -digits 1 >> $report
}
close $out

# Endpoints that failed after the tree, timed again
set followed $out_dir/7_cts.tsv
if {$slack_max == 0 && $stage ni {6_dplace 7_cts} && [file exists $followed]} {
  set in [open $followed]
  gets $in
  set out [open $out_dir/${table}_followed.tsv w]
  puts $out [join {endpoint class slack_before_ps slack_ps depth buffers vt cells} \t]
  while {[gets $in line] >= 0} {
    lassign [split $line \t] name class_before - - - - - - - slack_before
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    set path [expr {$pin eq "" ? "" : [lindex [find_timing_paths {*}$scene_args -path_delay max -to $pin] 0]}]
    if {$path eq ""} {
      puts $out [join [list $name $class_before $slack_before none] \t]
      continue
    }
    lassign [classify $path] class detail launch capture start_name end_name start_unit end_unit start_inst
    lassign [path_cells $path $start_inst] depth buffers cells vt
    puts $out [join [list $name $class_before $slack_before [format %.1f [get_property $path slack]] \
      $depth $buffers $vt $cells] \t]
  }
  close $in
  close $out
}

# Cells by Vt, area and hold buffers
set dbu [$block getDbUnitsPerMicron]
set hold_lists [dict create 8_repair {repair} 9_groute {repair groute} 11_eco {repair groute eco} \
  11_recover {repair groute eco}]
set listed {}
if {[dict exists $hold_lists $stage]} {
  foreach list_stage [dict get $hold_lists $stage] {
    set in [open $results_dir/hold_buffers_$list_stage.tsv]
    gets $in
    while {[gets $in line] >= 0} { dict set listed [lindex [split $line \t] 0] 1 }
    close $in
  }
}
array set count {R 0 L 0 SL 0}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set vt [vt_of $name]
  if {$vt ne ""} { incr count($vt) }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $listed [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

# Summary
set worst_slack [get_property [lindex [find_timing_paths {*}$scene_args -path_delay max -group_path_count 1 \
  -endpoint_path_count 1 -sort_by_slack] 0] slack]
set tns 0.0
set failing 0
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack < 0} {
    set tns [expr {$tns + $slack}]
    incr failing
  }
}
set total [expr {$count(R) + $count(L) + $count(SL)}]
set out [open $out_dir/${table}_summary.tsv w]
puts $out "figure\tvalue"
puts $out [format "worst_slack_ps\t%.1f" $worst_slack]
puts $out [format "tns_ps\t%.1f" $tns]
puts $out "failing_endpoints\t$failing"
puts $out "slack_max_ps\t$slack_max"
puts $out "listed_endpoints\t[llength $paths]"
puts $out "cells\t$total"
puts $out "cells_rvt\t$count(R)"
puts $out "cells_lvt\t$count(L)"
puts $out "cells_slvt\t$count(SL)"
puts $out [format "slvt_share_pct\t%.1f" [expr {100.0 * $count(SL) / $total}]]
puts $out [format "standard_cell_area_um2\t%.1f" $cell_area]
puts $out "hold_buffers\t$hold_count"
puts $out [format "hold_buffer_area_um2\t%.1f" $hold_area]
close $out
puts [format "%s: worst slack %.1f ps, TNS %.1f ps, %d failing, SLVT %.1f%% of %d cells, hold buffers %.1f um2" \
  $table $worst_slack $tns $failing [expr {100.0 * $count(SL) / $total}] $total $hold_area]
