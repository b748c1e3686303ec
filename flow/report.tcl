# Timing of the final layout at one corner (REPORT_CORNER), both modes, on
# the parasitics extracted after the leakage recovery. Each corner runs in a
# session of its own, as sign-off times them.
source [file dirname [info script]]/settings.tcl
set corner $::env(REPORT_CORNER)
# REPORT_CHECKPOINT times another routed stage, such as the ECO stage before
# the recovery
set checkpoint 11_recover
if {[info exists ::env(REPORT_CHECKPOINT)] && $::env(REPORT_CHECKPOINT) ne ""} { set checkpoint $::env(REPORT_CHECKPOINT) }
load_scenes $checkpoint {func shift} [list $corner] 1 $results_dir/$checkpoint.spef
foreach mode [dict keys $mode_sdc] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

set folder reports
if {[info exists ::env(REPORT_FOLDER)] && $::env(REPORT_FOLDER) ne ""} { set folder $::env(REPORT_FOLDER) }
set out_dir $results_dir/$folder/$corner
file mkdir $out_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock arrival at every rising-edge flop
set_mode func
set out [open $out_dir/clock_latency.tsv w]
puts $out "clock\tpin\tearly_ps\tlate_ps"
foreach clock $clock_domains {
  set head "($clock ^) r "
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $macro_masters} continue
    with_output_to_variable text { report_arrival -scene func_$corner -digits 2 $pin }
    set at [string first $head $text]
    if {$at < 0} continue
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
    puts $out "$clock\t[get_full_name $pin]\t$early\t$late"
  }
}
close $out

# Hold slack of every endpoint, with its path class
foreach mode [dict keys $mode_sdc] {
  set out [open $out_dir/hold_$mode.tsv w]
  puts $out "endpoint\tclass\tslack_ps"
  foreach path [find_timing_paths -scenes ${mode}_$corner -path_delay min -group_path_count 1000000 \
      -endpoint_path_count 1] {
    puts $out [format "%s\t%s\t%.2f" [get_full_name [get_property $path endpoint]] [path_class $path] \
      [get_property $path slack]]
  }
  close $out
}

# Hold buffers that the repairs added and the layout still holds, with the
# class of the worst path through each at this corner
set listed {}
foreach stage {repair groute eco} {
  set file $results_dir/hold_buffers_$stage.tsv
  set in [open $file]
  gets $in
  while {[gets $in line] >= 0} { dict set listed [lindex [split $line \t] 0] 1 }
  close $in
}
set out [open $out_dir/hold_buffers.tsv w]
puts $out "instance\tcell\tarea_um2\tclass"
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $listed [$inst getName]]} continue
  set path [lindex [find_timing_paths -path_delay min -through [get_pins [$inst getName]/Y]] 0]
  set class [expr {$path eq "" ? "none" : [path_class $path]}]
  puts $out [format "%s\t%s\t%.4f\t%s" [$inst getName] $name $area $class]
}
close $out

# Summary for the runs table
set out [open $out_dir/summary.tsv w]
puts $out "figure\tvalue"
puts $out [format "standard_cell_area_um2\t%.2f" $cell_area]
foreach mode [dict keys $mode_sdc] {
  foreach side {max min} label {setup hold} {
    set worst 0.0
    set total 0.0
    set paths [find_timing_paths -scenes ${mode}_$corner -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths]} { set worst [get_property [lindex $paths 0] slack] }
    foreach path [find_timing_paths -scenes ${mode}_$corner -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts $out [format "%s_%s_worst_ps\t%.2f" $label $mode $worst]
    puts $out [format "%s_%s_total_ps\t%.2f" $label $mode $total]
  }
}

# Leakage at this corner, cells and memories apart. The memories have one
# view for every corner, so their figure is an estimate.
set_mode func
with_output_to_variable power { report_power -scene func_$corner -format json -digits 6 }
foreach group {Sequential Combinational Clock Macro} {
  if {![regexp "\"$group\": \\{\[^\\}\]*\"leakage\": (\[-0-9.e+\]+)" $power -> leakage($group)]} {
    error "no leakage of $group in the power report"
  }
}
puts $out [format "leakage_cells_uw\t%.2f" [expr {($leakage(Sequential) + $leakage(Combinational) + $leakage(Clock)) * 1e6}]]
puts $out [format "leakage_memories_uw\t%.2f" [expr {$leakage(Macro) * 1e6}]]
close $out
puts "reports written to $out_dir"
