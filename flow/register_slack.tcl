# Worst setup slack at SS through each register's data input and output, at one stage
source [file dirname [info script]]/settings.tcl
set stage $::env(CLASS_STAGE)

# Detailed placement is timed with ideal clocks, as its own stage timed it
if {$stage eq "6_dplace"} {
  load_checkpoint $stage
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_trunk_layers
  estimate_parasitics -placement
} else {
  load_scenes $stage {func} {ss} 1 $results_dir/$stage.spef
  set_mode func
  set_propagated_clock [all_clocks]
}

file mkdir $results_dir/paths
set out [open $results_dir/paths/${stage}_registers.tsv w]
puts $out "register\tmaster\tsetup_slack_ps"
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  set worst ""
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "name == D || name == QN"] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  puts $out [format "%s\t%s\t%s" [$inst getName] $master [expr {$worst eq "" ? "none" : [format %.2f $worst]}]]
}
close $out
