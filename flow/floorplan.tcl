# Floorplan: outline, macros, keep-outs, taps and pins
source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
foreach lib $corner_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design tsa
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} { error "no instance of $master matches $pattern" }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Positions count from the core's lower left corner. x goes to the site
# grid and y to the 2.16 um step.
proc place_on_grid {inst x y orientation} {
  global core_margin
  set x [expr {$core_margin + round($x / 0.054) * 0.054}]
  set y [expr {$core_margin + round($y / 2.16) * 2.16}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Every memory has its signal pins on the left edge in R0, so MY turns them
# east. MX and R180 would put them half a track off the M4 grid.
set coef [instances_of fakeram7_64x256]
place_on_grid $coef 0 0 MY
lassign [size_of $coef] coef_width coef_height

set trace_hist [instances_of fakeregfile_128x64 *u_trace_hist*]
set trace_live [instances_of fakeregfile_128x64 *u_trace_live*]
lassign [size_of $trace_hist] trace_width trace_height
set trace_x [expr {floor(($core_width - $trace_width) / 0.054) * 0.054}]
place_on_grid $trace_hist $trace_x 0 R0
set live_y [expr {floor(($core_height - $trace_height) / 2.16) * 2.16}]
place_on_grid $trace_live $trace_x $live_y R0

# History pairs face each other across a channel, backs together in the middle
lassign [size_of [lindex [instances_of fakeram_256x64] 0]] hist_width hist_height
set hist3_x [expr {$trace_x - $edge_channel - $hist_width}]
set hist2_x [expr {$hist3_x - $pair_channel - $hist_width}]
set hist1_x [expr {$hist2_x - 2 * $macro_halo - $hist_width}]
set hist0_x [expr {$hist1_x - $pair_channel - $hist_width}]
place_on_grid [instances_of fakeram_256x64 *u_hist0*] $hist0_x 0 MY
place_on_grid [instances_of fakeram_256x64 *u_hist1*] $hist1_x 0 R0
place_on_grid [instances_of fakeram_256x64 *u_hist2*] $hist2_x 0 MY
place_on_grid [instances_of fakeram_256x64 *u_hist3*] $hist3_x 0 R0

# The stitching table sits above the history backs, next to the tracker
set stitch [instances_of fakeram7_64x28]
set stitch_x [expr {$hist1_x + $hist_width - 8}]
set stitch_y [expr {$hist_height + 17}]
place_on_grid $stitch $stitch_x $stitch_y R0

# Keep-outs
set halo [expr {round($macro_halo * $dbu)}]
foreach master $macro_masters {
  foreach inst [instances_of $master] {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

proc soft_blockage {x1 y1 x2 y2} {
  global core_margin dbu
  set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round(($core_margin + $value) * $dbu)} }]
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$box]
  $blockage setSoft
}

set channel_top [expr {$hist_height + $macro_halo}]
soft_blockage [expr {$hist0_x + $hist_width}] 0 $hist1_x $channel_top
soft_blockage [expr {$hist2_x + $hist_width}] 0 $hist3_x $channel_top
soft_blockage [expr {$hist3_x + $hist_width}] 0 $trace_x [expr {$trace_height + $macro_halo}]

# Taps
# The tap also serves as end cap, so each row piece beside a macro gets one
# at both ends.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Samples enter west above u_coef, records leave east between the trace
# buffers, the ring is north and clocks, resets and scan are south between
# u_coef and the history row. Every release keeps release 1.1's places, which
# the pin placer found in those regions, so the chip sees the same pins.
source [file dirname [info script]]/pins.tcl

check_macros
report_design_area
save_checkpoint 1_floorplan
