# Stages of the clk_smp tree to its two bounding sinks, at one corner
# Each delay is the mean of the early and late figure, as the clock report
# reads a sink's arrival.
source [file dirname [info script]]/settings.tcl
set corner $::env(REPORT_CORNER)
load_scenes 11_recover {func} [list $corner] 1 $results_dir/11_recover.spef
set_mode func
set_propagated_clock [all_clocks]

# Clock part of the path from a register clock pin, as {pin cell delay arrival}
proc clock_stages {pin side} {
  global corner
  with_output_to_variable text {
    report_checks -from [get_pins $pin] -path_delay $side -scenes func_$corner \
      -format full_clock_expanded -fields {input_pins} -digits 3
  }
  set stages {}
  set edge ""
  foreach line [split $text \n] {
    # A path into the other clock may start at a later edge
    if {$edge eq "" && [regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \(rise edge\)} $line -> edge]} continue
    if {$edge eq ""} continue
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time name cell]} {
      lappend stages [list $name $cell $delay [expr {$time - $edge}]]
      if {$name eq $pin} { return $stages }
    }
  }
  error "no clock path to $pin in the report:\n$text"
}

# The latest SS sink and the earliest FF sink of clk_smp, from the reports
proc extreme_sink {corner pick} {
  global results_dir
  set in [open $results_dir/reports/$corner/clock_latency.tsv]
  gets $in
  set best ""
  while {[gets $in line] >= 0} {
    lassign [split $line \t] clock pin early late
    if {$clock ne "clk_smp"} continue
    set mean [expr {($early + $late) / 2}]
    if {$best eq "" || ($pick eq "latest" ? $mean > $best_mean : $mean < $best_mean)} {
      set best $pin
      set best_mean $mean
    }
  }
  close $in
  return $best
}
set sinks [list [extreme_sink ss latest] [extreme_sink ff earliest]]

set out [open $results_dir/clock_stages_$corner.tsv w]
puts $out "sink\tpin\tcell\tearly_ps\tlate_ps\tmean_ps\tarrival_ps"
foreach pin $sinks {
  set early [clock_stages $pin min]
  set late [clock_stages $pin max]
  if {[llength $early] != [llength $late]} { error "early and late paths to $pin differ" }
  foreach e $early l $late {
    lassign $e name cell early_delay early_time
    lassign $l late_name _ late_delay late_time
    if {$name ne $late_name} { error "early and late paths to $pin differ at $name" }
    puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $pin $name $cell $early_delay $late_delay \
      [expr {($early_delay + $late_delay) / 2}] [expr {($early_time + $late_time) / 2}]]
  }
}
close $out
puts "clock stages written to $results_dir/clock_stages_$corner.tsv"
