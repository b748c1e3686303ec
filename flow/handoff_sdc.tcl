# Hand-off SDC of one mode (HANDOFF_MODE) for the final layout
source [file dirname [info script]]/settings.tcl
set mode $::env(HANDOFF_MODE)
set views_dir $::env(VIEWS_DIR)
set source_sdc [dict get $mode_sdc $mode]
set handoff_sdc $::env(HANDOFF_SDC_OUT)

load_scenes 12_final [list $mode] $corner_names
set_mode $mode
set_propagated_clock [all_clocks]
file mkdir $views_dir/work
read_extracted_parasitics $views_dir/work/handoff_$mode.spef
set scenes [lmap corner $corner_names { string cat ${mode}_$corner }]

# Rising-edge arrival at the clock pins of a clock's registers and latches,
# midway between early and late, one figure a scene
# Memories and clock gates are left out, as sign-off leaves them out of the
# mean. The helper's own version in the layout tool counts the memories.
proc sink_arrivals {clock scenes} {
  global macro_masters
  set head "($clock ^) r "
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {$master in $macro_masters || [string match ICG* $master]} continue
    set times {}
    foreach scene $scenes {
      with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
      set at [string first $head $text]
      if {$at < 0} break
      if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} break
      lappend times [expr {($early + $late) / 2}]
    }
    if {[llength $times] == [llength $scenes]} { dict set found [get_full_name $pin] $times }
  }
  if {![dict size $found]} { error "no register of $clock has a propagated arrival" }
  return $found
}

# Whether a clock pin hangs from a clock gate, through buffers and inverters
proc behind_clock_gate {pin} {
  global gated_nets
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  set net [[$inst findITerm [get_name [$pin liberty_port]]] getNet]
  set visited {}
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set name [$net getName]
    if {[info exists gated_nets($name)]} {
      set gated $gated_nets($name)
      break
    }
    lappend visited $name
    if {[llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "clock net $name has no driver" }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gated 1
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  foreach name $visited { set gated_nets($name) $gated }
  return $gated
}

# The pin nearest the mean at every corner, ties by name
# The mean counts every sink, but the pin is taken from the registers that no
# clock gate drives. In shift mode scan_en holds the gates open, and the timer
# with the kit's clock-gate views then passes no edge through them, so a
# reference pin behind one would leave every port path untimed. Spare
# registers are left out too, because a metal-only change may take one into
# use or hang it on another clock.
proc reference_pin {clock scenes} {
  set arrivals [sink_arrivals $clock $scenes]
  set means {}
  for {set index 0} {$index < [llength $scenes]} {incr index} {
    set sum 0.0
    dict for {pin times} $arrivals { set sum [expr {$sum + [lindex $times $index]}] }
    lappend means [expr {$sum / [dict size $arrivals]}]
  }
  set ranked {}
  dict for {pin times} $arrivals {
    if {[string match spare_* $pin] || [behind_clock_gate [get_pins $pin]]} continue
    set off [tcl::mathfunc::max {*}[lmap time $times mean $means { expr {abs($time - $mean)} }]]
    lappend ranked [list $off $pin]
  }
  if {![llength $ranked]} { error "every register of $clock hangs from a clock gate" }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off pin
  if {[regexp {[{}\\]} $pin]} { error "$pin cannot be written inside braces" }
  return [list $pin $off $means [dict size $arrivals]]
}

# Source lines
set in [open $source_sdc]
set lines [split [string trimright [read $in] \n] \n]
close $in

set references {}
set kept {}
foreach line $lines {
  if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} continue
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    dict set references $variable [list $clock {*}[reference_pin $clock $scenes]]
    continue
  }
  foreach {variable reference} $references {
    lassign $reference clock pin
    set line [string map [list "{*}\$$variable" "-clock $clock -reference_pin \[get_pins {$pin}\]"] $line]
  }
  lappend kept $line
}

# Blank lines left doubled where a line was dropped
set body {}
foreach line $kept {
  if {$line eq "" && ([llength $body] == 0 || [lindex $body end] eq "")} continue
  lappend body $line
}

set text [join $body \n]
foreach word {at_mean_arrival mean_clock_arrival /opt/signoff "{*}\$" ::env} {
  if {[string first $word $text] >= 0} { error "$source_sdc uses $word in a way that this script does not resolve" }
}

# Propagated clocks, after the last clock is created
set last [lindex [lsearch -all -regexp $body {^\s*create_(generated_)?clock\s}] end]
if {$last eq ""} { error "$source_sdc creates no clock" }
set body [linsert $body [expr {$last + 1}] "" \
  "# Built trees, which the reference pins of the port budgets need" \
  "set_propagated_clock \[all_clocks\]"]

# Header
set header [list \
  "# Hand-off constraints of tsa, $mode mode[expr {$mode eq {func} ? ", grade [file rootname [string range [file tail $source_sdc] 5 end]]" : ""}], for the final layout" \
  "# Generated by flow/handoff_sdc.tcl from $source_sdc and $results_dir/12_final.odb." \
  "# Edit the source, not this file." \
  "#" \
  "# The port budgets of the source count from the mean clock arrival at the" \
  "# registers. Here they count from the clock pin of the register nearest that" \
  "# mean at [join [lmap corner $corner_names { string toupper $corner }] {, }] on the extracted parasitics, among those that no" \
  "# clock gate drives (ps):" \
  "#"]
foreach {variable reference} $references {
  lassign $reference clock pin off means count
  set shown [join [lmap corner $corner_names mean $means { format "%s %.1f" [string toupper $corner] $mean }] {, }]
  lappend header "#   $clock, $count sinks, mean $shown" \
    "#     $pin, within [format %.1f $off] ps of the mean at every corner"
}
if {![dict size $references]} { lappend header "#   (no port budget of this mode counts from a clock arrival)" }

set out [open $handoff_sdc w]
puts $out [join [concat $header [list ""] $body] \n]
close $out
file delete $views_dir/work/handoff_$mode.spef
puts "wrote $handoff_sdc"
