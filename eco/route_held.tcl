# Listed nets routed on M2-M4 with every other wire held
source [file dirname [info script]]/../flow/settings.tcl

set top_layer M4
set work $::env(ROUTE_WORK)
file mkdir $work

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_def $::env(ROUTE_DEF_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Listed nets
set listed {}
set stream [open $::env(ROUTE_NETS)]
foreach line [split [read $stream] \n] {
  set name [string trim $line]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "listed net $name is not in $::env(ROUTE_DEF_IN)" }
  if {[$net isSpecial]} { error "listed net $name is a special net" }
  dict set listed $name $net
}
close $stream
if {![dict size $listed]} { error "no nets listed in $::env(ROUTE_NETS)" }
puts "nets listed: [dict size $listed]"

# A port reached only above the top layer can't be routed here, so it stops
# the run before any routing.
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
dict for {name net} $listed {
  foreach bterm [$net getBTerms] {
    set reachable 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > 0 && $level <= $top_level} { set reachable 1 }
      }
    }
    if {!$reachable} { error "net $name: port [$bterm getName] has no shape on $top_layer or below" }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    puts "net $name: wiring in the input removed"
    odb::dbWire_destroy $wire
  }
}

# A via shape as its via and origin
proc via_place {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getVia] }
  set box [$via getBBox]
  list $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]
}

# Metal boxes of a wire shape, a via's cut left out
proc metal_boxes {shape} {
  if {![$shape isVia]} {
    return [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  lassign [via_place $shape] via x y
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    lappend boxes [list $layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

# Held nets as special wiring
# The router moves or reroutes the wires of ordinary nets that stand in its
# way, and those of nets with wire above its top layer, so every other net
# becomes special, with each segment, patch and via of its wiring copied as
# a special shape of the same box. The router keeps no non-default spacing
# from special wiring, though (new wires came 24 nm from an M4 clock trunk
# whose rule asks for 48), so nets under a non-default rule stay ordinary.
# Their metal is kept for the spacing check after routing, and the splice
# check finds any of their wires that the router moved. An unrouted net with
# two pins or more means that the list misses a net whose pins changed.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set boxes 0
set ruled {}
set ruled_nets 0
set unlisted {}
foreach net [$block getNets] {
  if {[dict exists $listed [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  set rule [$net getNonDefaultRule]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unlisted [$net getName] }
  } elseif {$rule ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      foreach item [metal_boxes $shape] {
        lassign $item layer x1 y1 x2 y2
        set layer_rule [$rule getLayerRule $layer]
        if {[$layer getRoutingLevel] > $top_level || $layer_rule eq "NULL"} continue
        lappend ruled [list [$layer getName] $x1 $y1 $x2 $y2 [$layer_rule getSpacing] [$net getName]]
      }
    }
    incr ruled_nets
    continue
  } else {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [via_place $shape] via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
if {[llength $unlisted]} {
  error "[llength $unlisted] unrouted nets with pins are not listed, first [lindex $unlisted 0]"
}
puts "nets held: $held as special wiring with $boxes shapes, $ruled_nets under non-default rules as they are"

# Routing of the listed nets alone
# The detailed router keeps the flow's top layer, or the clock nets' wires
# on M5 would lie above it and be routed anew. The listed nets are held to
# M2-M4 on their own.
set_routing_layers -signal $min_layer-$top_layer -clock $min_layer-$top_layer
set_global_routing_layer_adjustment $min_layer-$top_layer $routing_adjustment
dict for {name net} $listed { hold_net_route $name $min_layer-$top_layer 0 }
global_route -congestion_report_file $work/congestion.rpt -verbose
detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
if {[file exists $work/route_drc.rpt] && [file size $work/route_drc.rpt] > 0} {
  error "routing violations left, in $work/route_drc.rpt"
}

# Every listed net with two pins or more wired
set open 0
dict for {name net} $listed {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    puts "net $name: $pins pins and no wiring"
    incr open
  }
}
if {$open} { error "$open listed nets left unrouted" }

# New wires against the non-default spacing of the ordinary held nets
# Bins of 2 um, far wider than any rule's spacing
set bin 2000
set bins {}
foreach item $ruled {
  lassign $item layer x1 y1 x2 y2 spacing
  for {set i [expr {($x1 - $spacing) / $bin}]} {$i <= ($x2 + $spacing) / $bin} {incr i} {
    for {set j [expr {($y1 - $spacing) / $bin}]} {$j <= ($y2 + $spacing) / $bin} {incr j} {
      dict lappend bins $layer,$i,$j $item
    }
  }
}
set close 0
dict for {name net} $listed {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    foreach box [metal_boxes $shape] {
      lassign $box layer a1 b1 a2 b2
      set near {}
      for {set i [expr {$a1 / $bin}]} {$i <= $a2 / $bin} {incr i} {
        for {set j [expr {$b1 / $bin}]} {$j <= $b2 / $bin} {incr j} {
          set key [$layer getName],$i,$j
          if {[dict exists $bins $key]} {
            foreach item [dict get $bins $key] { dict set near $item 1 }
          }
        }
      }
      foreach item [dict keys $near] {
        lassign $item layer_name x1 y1 x2 y2 spacing held_name
        set dx [expr {max($a1 - $x2, $x1 - $a2, 0)}]
        set dy [expr {max($b1 - $y2, $y1 - $b2, 0)}]
        if {hypot($dx, $dy) < $spacing} {
          puts "net $name: $layer_name metal at ($a1 $b1) within $spacing of $held_name"
          incr close
        }
      }
    }
  }
}
if {$close} { error "$close new shapes inside the non-default spacing of held nets" }

report_wire_length -net [dict keys $listed] -detailed_route -file $work/wire_length.rpt
write_def $work/routed.def
