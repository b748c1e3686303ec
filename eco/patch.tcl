# Release 1.2 patch on release 1.1's final database: new cones in, dead
# gates out, new cells placed beside their loads with every other cell
# locked, and only the nets whose pins changed routed again
source [file dirname [info script]]/../flow/settings.tcl
load_checkpoint 0_base
source $::env(ECO_CONES)
set prefix $::env(ECO_PREFIX)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_trunk_layers

# Start state
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
set clock_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  dict set clock_wires [$net getName] [[$net getWire] getLength]
}

# Fill out, so that the new cells find free sites; the finish stage fills
# again
remove_fillers
global_route -start_incremental

set touched {}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# New cells and nets
set added {}
foreach entry $eco_cells {
  lassign $entry name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  if {[$block findInst $name] ne "NULL"} { error "$name is already in the database" }
  lappend added [odb::dbInst_create $block $master $name]
}
foreach entry $eco_connections {
  lassign $entry inst_name pin net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match ${prefix}_* $net_name]} { error "no net $net_name in the database" }
    set net [odb::dbNet_create $block $net_name]
  }
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $inst_name/$pin" }
  odb::dbITerm_connect $iterm $net
  touch $net
}

# Register inputs onto the new cones
set old_nets {}
foreach entry $eco_moves {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "no register $inst_name" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  touch $old
  lappend old_nets [$old getName]
  odb::dbITerm_disconnect $iterm
  odb::dbITerm_connect $iterm [$block findNet $net_name]
  touch [$block findNet $net_name]
}

# Sweep
# A gate whose outputs drive nothing goes, and so on back through its
# inputs. Registers, memories, clock cells and tie cells of other logic
# stay whatever they drive.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

set swept {}
set queue $old_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [loads $net] > 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|TAP)} $master]} continue
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [loads [$iterm getNet]]} { set live 1 }
  }
  if {$live} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
  }
  lappend swept [list [$inst getName] $master]
  odb::dbInst_destroy $inst
  foreach input $inputs {
    dict set touched $input 1
    lappend queue $input
  }
  if {[llength [$net getITerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# Places
# Each new cell starts at the middle of the pins that it shares nets with,
# new cells counted from the second pass on, and is then legalised into a
# free site with every other cell locked.
set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[lsearch -exact $added $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} { error "[$inst getName] has no placed neighbour" }
}

set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {name value} $status { [$block findInst $name] setPlacementStatus $value }
global_connect

# Nets whose pins changed, or that the new cells reach
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $results_dir/patch_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
if {[file size $results_dir/patch_drc.rpt] > 0} { error "routing violations after the patch, in $results_dir/patch_drc.rpt" }

# What changed
set out [open $results_dir/patch.rpt w]
puts $out "cells added: [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $out [format "  %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $out "cells swept: [llength $swept]"
foreach entry $swept { puts $out "  [join $entry { }]" }
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  lassign [dict get $start $name] x y
  if {[list {*}[$inst getLocation]] ne [list $x $y]} {
    puts $out "  moved: $name"
    incr moved
  }
}
puts $out "cells of the start moved: $moved"
puts $out "nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} { puts $out "  $name" }
}
set changed 0
dict for {name length} $clock_wires {
  set net [$block findNet $name]
  set now [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength]}]
  if {$now != $length} {
    puts $out [format "  clock net %s: %.3f um, was %.3f um" $name [expr {$now / double($dbu)}] [expr {$length / double($dbu)}]]
    incr changed
  }
}
puts $out "clock nets whose wire length changed: $changed of [dict size $clock_wires]"
close $out
if {$moved} { error "$moved cells of the start moved" }

check_placement
save_checkpoint 10_route
