# Timing repair behind the tree: setup at SS, hold at every corner, both modes
source [file dirname [info script]]/settings.tcl
load_scenes 7_cts

set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_trunk_layers
foreach mode [dict keys $mode_sdc] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Port buffers
# Sign-off wants a repeater between every switching port and the logic, and
# setup repair takes out a few that synthesis put there. Ports that reach
# logic get a buffer at the pin, and every port repeater is kept from here on.
# The port keeps its own net and the logic moves to a new one, since a net
# left with a port's name joins that port in the written netlist.
set kept {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name in [concat $clock_domains scan_en]} continue
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend kept [$inst getName]
    } else {
      set bare 1
    }
  }
  if {!$bare} continue
  set label [regsub -all {\W} $name _]
  set logic_net [odb::dbNet_create $block port_net_$label]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $logic_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_$label]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $logic_net
  } else {
    [$buffer findITerm A] connect $logic_net
    [$buffer findITerm Y] connect $net
  }
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend kept [$buffer getName]
}
puts "port buffers added: [llength [lsearch -all $kept port_buffer_*]]"
global_connect
detailed_placement
set_dont_touch $kept
estimate_parasitics -placement

repair_design_every_net
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# Hold
# New instances are listed with the class of the worst hold path through
# them, for the hold report.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_hold_missed $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
write_hold_buffers $results_dir/hold_buffers_repair.tsv $before

repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

check_macros
check_supplies
report_scenes $results_dir/repair_timing.rpt
report_design_area
save_checkpoint 8_repair
