# Timing view and parasitics of the final layout at one corner (VIEW_CORNER)
# With several corners in one session, every view would get the slow
# clock-to-output, so each corner has a session of its own.
source [file dirname [info script]]/settings.tcl
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)

# Functional constraints without set_driving_cell, which the model would
# otherwise count into every arc from the clock port
set in [open [dict get $mode_sdc func]]
set kept {}
foreach line [split [read $in] \n] {
  if {![string match set_driving_cell* [string trim $line]]} { lappend kept $line }
}
close $in
if {[string match *set_driving_cell* [join $kept \n]]} { error "set_driving_cell left in the view constraints" }
set model_sdc $views_dir/work/func_$corner.sdc
file mkdir [file dirname $model_sdc]
set out [open $model_sdc w]
puts -nonewline $out [join $kept \n]
close $out

dict set mode_sdc func $model_sdc
load_scenes 12_final func [list $corner]
set_mode func
set_propagated_clock [all_clocks]

read_extracted_parasitics $views_dir/tsa_$corner.spef
write_timing_model -scene func_$corner -library_name tsa_$corner $views_dir/tsa_$corner.lib

# Leakage in the timing model
# The model carries none of its own, so the block's leakage at this corner
# is written into its cell group: cells and memories, from the power report
# with no activity. The memories' share rests on their typical view.
with_output_to_variable power { report_power -scene func_$corner -format json -digits 6 }
set leakage 0.0
foreach group {Sequential Combinational Clock Macro} {
  if {![regexp "\"$group\": \\{\[^\\}\]*\"leakage\": (\[-0-9.e+\]+)" $power -> value]} {
    error "no leakage of $group in the power report"
  }
  set leakage [expr {$leakage + $value}]
}
set in [open $views_dir/tsa_$corner.lib]
set model [read $in]
close $in
if {![string match "*leakage_power_unit : 1pW;*" $model]} { error "the timing model's leakage unit is not 1 pW" }
set line [format "    cell_leakage_power : %.0f;" [expr {$leakage * 1e12}]]
if {![regsub {(\n  cell \("tsa"\) \{\n)} $model "\\1$line\n" model]} { error "no cell group for tsa in the timing model" }
set out [open $views_dir/tsa_$corner.lib w]
puts -nonewline $out $model
close $out
puts [format "leakage at %s: %.2f uW, cells and memories" $corner [expr {$leakage * 1e6}]]
