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
