# Timing of the rewired layout on its extracted parasitics, in both modes at
# every corner. Nothing is repaired here: the change may take only spare
# cells, so an end under its margin stops the stage with a list of the ends.
source [file dirname [info script]]/../flow/settings.tcl
load_scenes 10_route

foreach mode [dict keys $mode_sdc] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
read_extracted_parasitics $results_dir/11_eco.spef
report_scenes $results_dir/eco_timing.rpt

# Ends under the margins
set missed {}
foreach scene [get_scenes] {
  set name [get_name $scene]
  foreach path [find_timing_paths -scenes $name -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    lappend missed [format "%s setup %.1f %s" $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  foreach path [find_timing_paths -scenes $name -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
    lappend missed [format "%s hold %.1f %s" $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
set out [open $results_dir/eco_missed.rpt w]
foreach line $missed { puts $out $line }
close $out
if {[llength $missed]} {
  puts [join $missed \n]
  error "[llength $missed] ends under their margins, in $results_dir/eco_missed.rpt"
}

# Paths through the change
set stream [open $::env(ECO_MAPPING)]
set mapping [read $stream]
close $stream
set out [open $results_dir/eco_paths.rpt w]
foreach spare [regexp -all -inline {"spare": "([^"]+)"} $mapping] {
  if {![string match spare_* $spare]} continue
  set pin [lindex [get_pins -quiet [list $spare/Y $spare/QN]] 0]
  if {$pin eq ""} continue
  foreach scene {func_ss func_ff} side {max min} {
    set path [lindex [find_timing_paths -scenes $scene -path_delay $side -through $pin] 0]
    if {$path eq ""} continue
    puts $out [format "%-22s %-8s %s %7.1f %s" $spare $scene [expr {$side eq "max" ? "setup" : "hold "}] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
close $out

save_checkpoint 11_eco
