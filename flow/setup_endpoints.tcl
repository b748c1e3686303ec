# Setup slack of every func-mode endpoint at SS on the final layout, with the
# parts of its worst path, for the end-by-end comparison with sign-off
source [file dirname [info script]]/settings.tcl

# Func mode at SS alone
# One mode and one corner in the session, as sign-off times them.
# SETUP_SPEF times the layout on other parasitics, such as sign-off's.
set spef $results_dir/11_recover.spef
if {[info exists ::env(SETUP_SPEF)] && $::env(SETUP_SPEF) ne ""} { set spef $::env(SETUP_SPEF) }
load_scenes 11_recover func ss 1 $spef
set_mode func
set_propagated_clock [all_clocks]

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

# The launching register's clock arrival is the latest edge at its clock pin
# before the data leave it; a port has none.
proc launch_arrival {start first_arrival} {
  if {[get_property $start is_port]} { return - }
  set found ""
  foreach pin [get_pins -of_objects [get_property $start instance]] {
    if {![get_property $pin is_register_clock]} continue
    foreach edge {rise fall} {
      set at [get_property $pin arrival_max_$edge]
      if {$at eq "" || $at > $first_arrival} continue
      if {$found eq "" || $at > $found} { set found $at }
    }
  }
  expr {$found eq "" ? "-" : $found}
}

set folder reports
if {[info exists ::env(REPORT_FOLDER)] && $::env(REPORT_FOLDER) ne ""} { set folder $::env(REPORT_FOLDER) }
set table $results_dir/$folder/ss/setup_func.tsv
if {[info exists ::env(SETUP_TABLE)] && $::env(SETUP_TABLE) ne ""} { set table $::env(SETUP_TABLE) }
file mkdir [file dirname $table]
set out [open $table w]
puts $out [join {endpoint role startpoint launch_clock capture_clock slack_ps arrival_ps required_ps
  launch_ps clock_to_q_ps cell_ps wire_ps capture_ps crpr_ps setup_ps} \t]
set rows 0
foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set launch_clock [get_property $path startpoint_clock]
  set capture_clock [get_property $path endpoint_clock]

  # Data cells and wires
  set points [get_property $path points]
  set first [get_property [lindex $points 0] arrival]
  set previous $first
  set cells 0.0
  set wires 0.0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set cells [expr {$cells + $arrival - $previous}]
    } else {
      set wires [expr {$wires + $arrival - $previous}]
    }
    set previous $arrival
  }

  # Clock ends
  set launch [launch_arrival $start $first]
  set clock_to_q [expr {$launch eq "-" ? "-" : [format %.2f [expr {$first - $launch}]]}]
  set capture -
  if {$capture_clock ni {"" NULL}} { set capture [ps [$path target_clk_arrival]] }

  puts $out [join [list [get_full_name [get_property $path endpoint]] [$path check_role] [get_full_name $start] \
    [expr {$launch_clock in {"" NULL} ? "-" : [get_name $launch_clock]}] \
    [expr {$capture_clock in {"" NULL} ? "-" : [get_name $capture_clock]}] \
    [format %.2f [get_property $path slack]] [ps [$path data_arrival_time]] [ps [$path data_required_time]] \
    [expr {$launch eq "-" ? "-" : [format %.2f $launch]}] $clock_to_q [format %.2f $cells] [format %.2f $wires] \
    $capture [ps [$path crpr]] [ps [$path margin]]] \t]
  incr rows
}

# A closing line with the row count, so that a cut table fails the comparison
puts $out "end\t$rows"
close $out
puts "$rows setup endpoints written to $table"
