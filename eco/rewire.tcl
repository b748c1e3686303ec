# Release 1.4 on release 1.3's final database: spare cells rewired to the
# change, register inputs and revision loads moved, and the wires of every
# net whose pins changed taken off for the held routing
source [file dirname [info script]]/../flow/settings.tcl
load_checkpoint 0_base
source $::env(ECO_EDITS)

set block [ord::get_db_block]

# Start state
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set touched {}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc pin_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "no cell $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $inst_name/$pin" }
  return $iterm
}

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco2_* $name]} { error "no net $name in the database" }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Spare cells and their ties are dont_touch, which also bars these edits:
# lifted here for the cells and nets edited, and set again at the end
set guarded {}
foreach entry [concat $eco_disconnects $eco_connections $eco_tie_outputs $eco_moves] {
  set inst [$block findInst [lindex $entry 0]]
  if {$inst ne "NULL" && [$inst isDoNotTouch]} {
    dict set guarded inst:[$inst getName] $inst
    $inst setDoNotTouch 0
  }
}
foreach entry $eco_disconnects {
  set net [$block findNet [lindex $entry 2]]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    dict set guarded net:[$net getName] $net
    $net setDoNotTouch 0
  }
}

# Spare inputs off their island's ties
foreach entry $eco_disconnects {
  lassign $entry inst_name pin net_name
  set iterm [pin_of $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} { error "$inst_name/$pin is not on $net_name" }
  touch $net
  odb::dbITerm_disconnect $iterm
}

# Spare pins onto the change's nets
foreach entry $eco_connections {
  lassign $entry inst_name pin net_name
  set iterm [pin_of $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} { error "$inst_name/$pin is still on [[$iterm getNet] getName]" }
  set net [net_named $net_name]
  odb::dbITerm_connect $iterm $net
  touch $net
}
foreach entry $eco_tie_outputs {
  lassign $entry inst_name pin net_name
  set iterm [pin_of $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} { error "$inst_name/$pin already drives [[$iterm getNet] getName]" }
  set net [net_named $net_name]
  odb::dbITerm_connect $iterm $net
  touch $net
}

# Register inputs and revision loads onto their new nets
set moved_pins {}
foreach entry $eco_moves {
  lassign $entry inst_name pin net_name
  set iterm [pin_of $inst_name $pin]
  set old [$iterm getNet]
  touch $old
  odb::dbITerm_disconnect $iterm
  set net [net_named $net_name]
  odb::dbITerm_connect $iterm $net
  touch $net
  lappend moved_pins [list $inst_name/$pin [$old getName] $net_name]
}

dict for {key object} $guarded { $object setDoNotTouch 1 }

# No spare register leaves its clock
foreach entry $eco_connections {
  lassign $entry inst_name pin net_name
  if {[string match *_dff_* $inst_name] && [[[pin_of $inst_name CLK] getNet] getSigType] ne "CLOCK"} {
    error "$inst_name has lost its clock"
  }
}

# Nets of the held routing
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "touched net $name is gone" }
  if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} { error "the change touches clock or supply net $name" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Nothing placed differently
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    puts "added: $name"
    incr changed
    continue
  }
  if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start $name]} {
    puts "moved or resized: $name"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $start]} { error "the rewiring changed $changed cells" }

set out [open $results_dir/rewire.rpt w]
puts $out "spare pins taken off their ties: [llength $eco_disconnects]"
puts $out "spare pins connected: [expr {[llength $eco_connections] + [llength $eco_tie_outputs]}]"
puts $out "pins moved: [llength $moved_pins]"
foreach entry $moved_pins { puts $out "  [join $entry { }]" }
puts $out "nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $out "  $name" }
close $out

set stream [open $results_dir/rewire_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $stream $name }
close $stream

write_db $results_dir/9_rewired.odb
write_def $results_dir/9_rewired.def
