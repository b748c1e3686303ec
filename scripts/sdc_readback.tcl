# A hand-off SDC read back in a plain timer session at one corner, for scripts/sdc_check.py
source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)

# Clock gates held open
# With SE held at 1, the timer passes no clock edge through a clock gate whose
# arc carries this condition, and every register behind the gate goes
# untimed. Sign-off drops the condition, and CHECK_OPEN_GATES=1 reads copies
# without it.
set open_gates [expr {[info exists ::env(CHECK_OPEN_GATES)] && $::env(CHECK_OPEN_GATES)}]
set dropped 0
foreach lib [corner_lib_files $corner] {
  if {$open_gates && [string match *_SEQ_* $lib]} {
    set in [open $lib]
    set text [read $in]
    close $in
    incr dropped [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    file mkdir $work/lib
    set lib $work/lib/[file tail $lib]
    set out [open $lib w]
    puts -nonewline $out $text
    close $out
    read_liberty $lib
    file delete $lib
    continue
  }
  read_liberty $lib
}
if {$open_gates && !$dropped} { error "no clock-gate condition found to drop" }
puts "== libraries read"

read_verilog $::env(CHECK_NETLIST)
link_design tsa
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
report_parasitic_annotation

# Worst path of each side to registers and to outputs, over every path group
# The output budgets count from the reference pins.
proc worst_path {side to_outputs} {
  set to [expr {$to_outputs ? [list -to [all_outputs]] : {}}]
  set worst ""
  foreach path [find_timing_paths -path_delay $side {*}$to -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property [get_property $path endpoint] is_port] != $to_outputs} continue
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  if {$worst eq ""} { error "no $side path found" }
  return $worst
}

foreach side {max min} label {setup hold} {
  foreach to_outputs {0 1} name [list $label output_$label] {
    set path [worst_path $side $to_outputs]
    puts [format "figure\t%s\t%.2f\t%s\t%s" $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
