# Padding of the pin-timed inputs at one corner
source [file dirname [info script]]/settings.tcl
set corner $::env(REPORT_CORNER)
load_scenes 11_recover {func} [list $corner] 1 $results_dir/11_recover.spef
set_mode func
set_propagated_clock [all_clocks]

set out [open $results_dir/input_padding_$corner.tsv w]
puts $out "port\tbuffers\thold_ps\tsetup_ps"
foreach port [get_ports $pin_timed_inputs] {
  set hold [lindex [find_timing_paths -from $port -path_delay min -scenes func_$corner] 0]
  set setup [lindex [find_timing_paths -from $port -path_delay max -scenes func_$corner] 0]
  set buffers 0
  foreach point [get_property $hold points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [string match BUF* [get_property [get_property $pin instance] ref_name]]} {
      incr buffers
    }
  }
  puts $out [format "%s\t%d\t%.1f\t%.1f" [get_name $port] $buffers [get_property $hold slack] \
    [get_property $setup slack]]
}
close $out
