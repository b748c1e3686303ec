# Settings shared by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set results_dir $::env(RESULTS_DIR)
set sdc_file $::env(SDC_FILE)

set macro_masters {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Setup corner
set corner_libs {}
foreach vt {R L SL} {
  lappend corner_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach master $macro_masters {
  lappend corner_libs $lib_dir/$master.lib
}

# Floorplan
# The margin is 2.16 um, the common step of the rows (0.27 um) and the M4
# tracks (0.048 um). Macros are placed on that step in y, so their M4 pins
# lie on track. The core size is derived in doc/floorplan.rst.
set site asap7sc7p5t
set core_margin 2.16
set core_width 174.096
set core_height 108.81
set macro_halo 1.08
set pair_channel 12.96
set edge_channel 8.64

# Routing and cells
set min_layer M2
set max_layer M7
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICG* DHL* DLL* SDF*}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set scan_chains 8
set lockup_cell DLLx1_ASAP7_75t_R
set place_density 0.62

# Constraints, stopping at any line that matches nothing
proc read_constraints {} {
  global sdc_file
  with_output_to_variable messages { read_sdc $sdc_file }
  if {[regexp {WARNING|ERROR} $messages]} {
    puts $messages
    error "$sdc_file does not read cleanly"
  }
}

proc load_checkpoint {name} {
  global tech_lef cell_lefs macro_masters platform_dir corner_libs sdc_file results_dir
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
  foreach lib $corner_libs { read_liberty $lib }
  read_db $results_dir/$name.odb
  read_constraints
  source $platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc save_checkpoint {name} {
  global results_dir
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
}

# Every supply pin on its net, and each supply net in one piece. Before
# detailed placement the cells are off their rails, so only the grid is
# judged then.
proc check_supplies {{stage placed}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} { error "$open supply pins unconnected" }
  set options [expr {$stage eq "placed" ? {} : {-floorplanning}}]
  check_power_grid -net VDD {*}$options
  check_power_grid -net VSS {*}$options
}

# No endpoint left untimed
# check_setup also lists the first stages of the reset synchronizers, whose
# only bound is a set_max_delay from an unclocked port, so a listed pin passes
# when some path to it is timed.
proc check_constrained {} {
  with_output_to_variable found { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
  set untimed 0
  foreach line [split $found \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [llength [find_timing_paths -path_delay max -to $pin]] == 0} {
      puts "untimed: $name"
      incr untimed
    }
  }
  if {$untimed} { error "$untimed endpoints are untimed" }
}

# Worst paths by clock, as startpoint, endpoint and slack
proc report_worst_paths {file count} {
  set out [open $file w]
  foreach clock {clk_smp clk_fab clk_ring} {
    puts $out "# setup, paths to $clock"
    foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count $count -sort_by_slack] {
      puts $out [format "%-60s %-60s %8.1f" [get_full_name [$path startpoint]] [get_full_name [$path endpoint]] [get_property $path slack]]
    }
  }
  close $out
}

# Macros inside the core, apart from each other, never turned a quarter
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      puts "macro $name is turned [$inst getOrient]"
      incr faults
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        puts "macro $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults} { error "$faults macro placement faults" }
}
