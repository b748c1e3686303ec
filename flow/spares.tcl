# Spare-cell islands and the revision's tie cells, placed after global
# placement and fixed before detailed placement
source [file dirname [info script]]/settings.tcl
load_checkpoint 5_stitch

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# Free space: rows, less what is fixed and the soft blockages
# Rows are cut at the macro halos, so a place on a row is outside every halo.
set rows {}
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 1 [lsort -integer -index 0 $rows]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {x1 y1 x2 y2} {
  foreach box $::taken {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} { return 1 }
  }
  return 0
}

# Row that holds [x1, x2) at height y, with its orientation, or ""
proc row_at {y x1 x2} {
  if {![dict exists $::row_segments $y]} { return "" }
  foreach segment [dict get $::row_segments $y] {
    lassign $segment row_x1 row_x2 orient
    if {$x1 >= $row_x1 && $x2 <= $row_x2} { return $orient }
  }
  return ""
}

# Nearest free place to (x, y) for a block of cells two rows tall and
# width wide, as x, y of its lower left and the two rows' orientations
proc free_place {x y width} {
  global rows row_height site_width
  set origin_y [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
  set origin_x [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
  set base_row [expr {int(floor(($y - $origin_y) / double($row_height)))}]
  set base_x [expr {$origin_x + round(($x - $width / 2 - $origin_x) / double($site_width)) * $site_width}]
  set step [expr {4 * $site_width}]
  for {set ring 0} {$ring < 40} {incr ring} {
    for {set row_step -$ring} {$row_step <= $ring} {incr row_step} {
      for {set x_step -$ring} {$x_step <= $ring} {incr x_step} {
        if {abs($row_step) != $ring && abs($x_step) != $ring} continue
        set y1 [expr {$origin_y + ($base_row + $row_step) * $row_height}]
        set x1 [expr {$base_x + $x_step * $step}]
        set x2 [expr {$x1 + $width}]
        set lower [row_at $y1 $x1 $x2]
        set upper [row_at [expr {$y1 + $row_height}] $x1 $x2]
        if {$lower eq "" || $upper eq ""} continue
        if {[overlaps $x1 $y1 $x2 [expr {$y1 + 2 * $row_height}]]} continue
        return [list $x1 $y1 $lower $upper]
      }
    }
  }
  return ""
}

# Cells of one island in two rows, the widest first into the shorter row
set island_cells {}
foreach {function cell count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend island_cells [list $function $index ${cell}_ASAP7_75t_$spare_vt]
  }
}
lappend island_cells [list tiehi 0 TIEHIx1_ASAP7_75t_$spare_vt] [list tielo 0 TIELOx1_ASAP7_75t_$spare_vt]
set sized {}
foreach cell $island_cells {
  set master [$db findMaster [lindex $cell 2]]
  if {$master eq "NULL"} { error "no cell [lindex $cell 2]" }
  lappend sized [linsert $cell end $master [$master getWidth]]
}
set island_rows {{} {}}
set row_widths {0 0}
foreach cell [lsort -integer -decreasing -index 4 $sized] {
  set row [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
  lset island_rows $row [linsert [lindex $island_rows $row] end $cell]
  lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $cell 4]}]
}
set island_width [expr {[tcl::mathfunc::max {*}$row_widths] + 2 * $site_width}]
puts "island: [llength $island_cells] cells, [format %.3f [um $island_width]] um wide, two rows"

# Clock net of the domain around a place: that of the nearest register's
# clock port, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return $bterm }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

set registers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} { error "no clock port found for [$inst getName]" }
  lassign [$inst getLocation] x y
  lappend registers [list $x $y [$port getNet] [$inst getName]]
}

# Domain of the most registers within reach, else of the nearest one
proc nearest_clock {x y} {
  set reach [dbu $::spare_domain_reach]
  set counts [dict create]
  set best ""
  set best_distance inf
  foreach register $::registers {
    lassign $register register_x register_y net
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance <= $reach} { dict incr counts $net }
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  set most 0
  dict for {net count} $counts {
    if {$count > $most} { set most $count; set best $net }
  }
  return $best
}

# One island at its place, inputs on its own tie cells, register on the clock
proc make_island {index x1 y1 lower upper} {
  global db block island_rows site_width row_height
  set prefix spare_${index}
  set high [odb::dbNet_create $block ${prefix}_high]
  set low [odb::dbNet_create $block ${prefix}_low]
  set clock [nearest_clock [expr {$x1 + 2 * $row_height}] [expr {$y1 + $row_height}]]
  set cells {}
  foreach row {0 1} orient [list $lower $upper] {
    set x [expr {$x1 + $site_width}]
    set y [expr {$y1 + $row * $row_height}]
    foreach cell [lindex $island_rows $row] {
      lassign $cell function number name master width
      set inst [odb::dbInst_create $block $master ${prefix}_${function}_$number]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width}]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {$function eq "tiehi" && $pin eq "H"} { $iterm connect $high; continue }
        if {$function eq "tielo" && $pin eq "L"} { $iterm connect $low; continue }
        if {$function eq "dff" && $pin eq "CLK"} { $iterm connect $clock; continue }
        if {![$iterm isInputSignal]} continue
        # Inputs low, but those that would leave a NAND or AND-OR gate's
        # output floating high to no purpose
        if {$function in {nand2 aoi22 buf}} { $iterm connect $high } else { $iterm connect $low }
      }
    }
  }
  foreach net [list $high $low] { $net setDoNotTouch 1 }
  foreach inst $cells {
    if {![string match *_dff_* [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  lappend ::taken [list $x1 $y1 [expr {$x1 + $::island_width}] [expr {$y1 + 2 * $row_height}]]
  return [$clock getName]
}

# Places, in three tiers
# The densest stand round the registers in which the dry run's cones end
# (release 1.2's change), then a coarser lattice covers the registers of the
# units where late changes land, and last every tile of rows that still has
# no island gets one.
set core [$block getCoreArea]

proc lattice {pitch reach least anchors} {
  global core
  set points {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      set near 0
      foreach anchor $anchors {
        lassign $anchor anchor_x anchor_y
        if {abs($anchor_x - $x) + abs($anchor_y - $y) <= $reach} {
          incr near
          if {$near >= $least} break
        }
      }
      if {$near >= $least} { lappend points [list $x $y] }
    }
  }
  return $points
}

set stream [open $spare_demand]
set demand [read $stream]
close $stream
if {![regexp {"registers": \[(.*?)\n\s*\]} $demand -> names]} { error "$spare_demand lists no registers" }
set cone_loads [regexp -all -inline {u_[^"]+} $names]
set anchors {}
set late {}
foreach register $registers {
  set name [lindex [split [string map {\\ ""} [lindex $register 3]] $] 0]
  if {$name in $cone_loads} { lappend anchors $register }
  foreach unit $spare_late_units {
    if {[string match $unit.* $name]} { lappend late $register; break }
  }
}
if {[llength $anchors] != [llength $cone_loads]} {
  error "[llength $anchors] of the [llength $cone_loads] registers of $spare_demand found"
}
puts "registers of the late-change units: [llength $late], of the dry run's cones: [llength $anchors]"

set islands 0
set kinds [dict create]
set clocks [dict create]
set centres {}

proc place_island {x y kind {within {}}} {
  global islands kinds clocks centres island_width row_height
  set place [free_place $x $y $island_width]
  if {$place eq ""} { return 0 }
  lassign $place x1 y1 lower upper
  set centre_x [expr {$x1 + $island_width / 2}]
  set centre_y [expr {$y1 + $row_height}]
  if {[llength $within]} {
    lassign $within box_x1 box_y1 box_x2 box_y2
    if {$centre_x < $box_x1 || $centre_x >= $box_x2 || $centre_y < $box_y1 || $centre_y >= $box_y2} { return 0 }
  }
  dict incr clocks [make_island $islands $x1 $y1 $lower $upper]
  dict incr kinds $kind
  lappend centres [list $centre_x $centre_y]
  incr islands
  return 1
}

proc island_near {x y distance} {
  foreach centre $::centres {
    lassign $centre centre_x centre_y
    if {abs($centre_x - $x) + abs($centre_y - $y) < $distance} { return 1 }
  }
  return 0
}

# The lattice points nearest those registers, as many as the dry run's
# two changes need; a fixed reach gave from 22 to 26 as the registers
# moved between layouts
set nearest {}
foreach point [lattice [dbu $spare_anchor_pitch] [dbu [expr {3 * $spare_anchor_pitch}]] 1 $anchors] {
  lassign $point x y
  set distance [tcl::mathfunc::min {*}[lmap anchor $anchors {
    expr {abs([lindex $anchor 0] - $x) + abs([lindex $anchor 1] - $y)}
  }]]
  lappend nearest [list $distance $x $y]
}
set placed 0
foreach point [lsort -integer -index 0 $nearest] {
  if {$placed >= $spare_anchor_islands} break
  incr placed [place_island {*}[lrange $point 1 2] cones]
}
if {$placed < $spare_anchor_islands} { error "$placed islands round the dry run's cones, not $spare_anchor_islands" }
set late_pitch [dbu $spare_late_pitch]
foreach point [lattice $late_pitch [dbu $spare_late_reach] $spare_late_registers $late] {
  if {[island_near {*}$point [expr {$late_pitch / 2}]]} continue
  place_island {*}$point units
}

# Tiles: the centre first, then a grid of places inside the tile
set tile [dbu $spare_tile]
for {set tile_y [$core yMin]} {$tile_y < [$core yMax]} {incr tile_y $tile} {
  for {set tile_x [$core xMin]} {$tile_x < [$core xMax]} {incr tile_x $tile} {
    set box [list $tile_x $tile_y [expr {min($tile_x + $tile, [$core xMax])}] [expr {min($tile_y + $tile, [$core yMax])}]]
    lassign $box x1 y1 x2 y2
    set held 0
    foreach centre $centres {
      lassign $centre x y
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { set held 1; break }
    }
    if {$held} continue
    foreach share {0.5 0.25 0.75} {
      foreach other {0.5 0.25 0.75} {
        if {$held} break
        set held [place_island [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $other * ($y2 - $y1)}] tiles $box]
      }
    }
  }
}
puts "spare islands: $islands ([dict get $kinds cones] round the dry run's cones,\
  [dict get $kinds units] round the late-change units, [expr {[dict exists $kinds tiles] ? [dict get $kinds tiles] : 0}] in tiles)"
dict for {clock count} $clocks { puts "spare registers on $clock: $count" }

# Revision ties, each beside a tie cell of the other value
set ties 0
foreach inst [$block getInsts] {
  if {![regexp {^u_config_sync\.u_revision\.g_bit\\?\[(\d+)\\?\]\.g_(high|low)\.u_tie$} [$inst getName] -> bit value]} continue
  set other [expr {$value eq "high" ? "TIELOx1" : "TIEHIx1"}]
  set master [$db findMaster ${other}_ASAP7_75t_$spare_vt]
  set width [expr {[[$inst getMaster] getWidth] + [$master getWidth] + 2 * $site_width}]
  lassign [$inst getLocation] x y
  set place [free_place $x $y $width]
  if {$place eq ""} { error "no place for the revision tie of bit $bit" }
  lassign $place x1 y1 orient
  $inst setOrient $orient
  $inst setLocation [expr {$x1 + $site_width}] $y1
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  set spare [odb::dbInst_create $block $master spare_revision_$bit]
  $spare setOrient $orient
  $spare setLocation [expr {$x1 + $site_width + [[$inst getMaster] getWidth]}] $y1
  $spare setPlacementStatus FIRM
  $spare setDoNotTouch 1
  lappend taken [list $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + 2 * $row_height}]]
  incr ties
}
if {$ties != 8} { error "found $ties revision ties, not 8" }
puts "revision ties placed with their counterparts: $ties"

global_connect
check_supplies unplaced
check_constrained
save_checkpoint 5_spares
write_verilog -remove_cells $tap_cell $results_dir/5_spares.v
