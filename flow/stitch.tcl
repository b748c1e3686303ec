# Scan stitching by location into balanced chains
source [file dirname [info script]]/settings.tcl
load_checkpoint 4_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The port a clock pin hangs from, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Flops and their domains
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} { error "no clock port found for [$inst getName]" }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst $domain $x $y]
}
set total [llength $flops]
if {$total < $scan_chains} { error "only $total scan flops" }

# Synchronizer pairs
# A first stage may feed nothing but its second stage (synthesis may put an
# inverter between them), so it is stitched straight into that second stage,
# and the pair stays together in every ordering below.
set by_name {}
foreach flop $flops { dict set by_name [[lindex $flop 0] getName] $flop }
set second_of {}
foreach flop $flops {
  set inst [lindex $flop 0]
  if {![string match *stage1* [$inst getName]]} continue
  set loads {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        lappend loads [$load getName]
      }
    }
  }
  if {[llength $loads] != 1 || ![string match *stage2* [lindex $loads 0]]} {
    error "[$inst getName] drives $loads, not one second stage"
  }
  dict set second_of [$inst getName] [dict get $by_name [lindex $loads 0]]
}
set seconds [lmap flop [dict values $second_of] { [lindex $flop 0] getName }]

# Snake order
# Bands of 5.4 um are walked bottom to top, left to right and back. Each item
# is one flop, or a first stage with its second stage.
set band [expr {round(5.4 * $dbu)}]
set keyed {}
foreach flop $flops {
  lassign $flop inst domain x y
  set name [$inst getName]
  if {$name in $seconds} continue
  set item [list $flop]
  if {[dict exists $second_of $name]} { lappend item [dict get $second_of $name] }
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $name $item]
}
set by_position [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
set ordered [lmap entry $by_position { lindex $entry 3 }]

# Within a chain, clk_smp flops come first and last, with the other domains
# between parts of them. A chain that started in clk_ring put scan_in under
# the clk_smp to clk_ring bound in func mode, which left its port buffer no
# room and its shift hold no padding.
proc order_by_domain {items} {
  set groups [dict create clk_ring {} clk_fab {} clk_smp {}]
  foreach item $items {
    set domain [lindex $item 0 1]
    if {![dict exists $groups $domain]} { error "unexpected clock $domain" }
    dict lappend groups $domain $item
  }
  set sample [dict get $groups clk_smp]
  if {[llength $sample] < 3} { error "a chain needs clk_smp flops to start and end on" }
  set first_end [expr {[llength $sample] / 3 - 1}]
  set middle_end [expr {2 * [llength $sample] / 3 - 1}]
  set result {}
  foreach item [concat [lrange $sample 0 $first_end] [dict get $groups clk_ring] \
      [lrange $sample $first_end+1 $middle_end] [dict get $groups clk_fab] \
      [lrange $sample $middle_end+1 end]] {
    lappend result {*}$item
  }
  return $result
}

# Chains of equal length, cut between items
set chains {}
set members {}
set per_chain [expr {double($total) / $scan_chains}]
set counted 0
foreach item $ordered {
  lappend members $item
  incr counted [llength $item]
  if {$counted >= round(([llength $chains] + 1) * $per_chain) && [llength $chains] < $scan_chains - 1} {
    lappend chains $members
    set members {}
  }
}
lappend chains $members

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "net $name exists" }
  return $net
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $iterm connect $net
  }
  return $net
}

proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set report [open $results_dir/scan_chains.rpt w]
puts $report "chain flops lockups domains last"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [order_by_domain [lindex $chains $chain]]

  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set lockups 0
  set domains {}
  foreach flop $members {
    lassign $flop inst domain x y
    if {$previous ne "" && [lindex $previous 1] ne $domain} {
      set source [lindex $previous 0]
      set latch [add_cell $lockup_cell scan_lockup_${chain}_$lockups {*}[$source getLocation]]
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [new_net scan_lockup_${chain}_${lockups}_q]
      [$latch findITerm Q] connect $previous_net
      incr lockups
    }
    if {$domain ni $domains} { lappend domains $domain }
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst QN scan_chain_${chain}_[llength $domains]_[incr unnamed]]
    set previous $flop
  }

  # The port was tied low until now
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIELO* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set last [lindex $previous 0]
  set buffer [add_cell BUFx2_ASAP7_75t_R scan_out_buffer_$chain {*}[$last getLocation]]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net

  puts $report "$chain [llength $members] $lockups [join $domains ,] [$last getName]"
}
close $report

global_connect
estimate_parasitics -placement
check_macros
check_supplies global
check_constrained

save_checkpoint 5_stitch
write_verilog -remove_cells $tap_cell $results_dir/5_stitch.v
