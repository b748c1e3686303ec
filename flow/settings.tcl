# Settings shared by every stage

set ::flow_scripts [file normalize [file dirname [info script]]]
source [file dirname [info script]]/../tools/layout_hooks.tcl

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
set core_width 179.28
set core_height 112.05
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

# Spare cells
# Islands of LVT gates and one register: densest round the registers in
# which the dry run's cones end, then round the registers of the units where
# late changes land, and at least one in every tile of rows. The mix, the
# pitches and the share of the area are derived in doc/floorplan.rst.
set spare_mix {nand2 NAND2x1 5 oai22 OAI22x1 4 nor2 NOR2x1 4 inv INVx1 2 buf BUFx2 2 aoi22 AOI22x1 1 xor2 XOR2x1 1 dff DFFHQNx1 1}
set spare_vt L
set spare_demand eco/spare_demand.json
set spare_anchor_pitch 6
set spare_anchor_islands 26
set spare_late_units {u_config_sync u_hop_tracker u_channelizer.u_arbiter u_trace_formatter u_trace_output}
set spare_late_pitch 14
set spare_late_reach 10
set spare_late_registers 20
set spare_tile 30
set spare_area_share {1.5 3.0}
# An island's register joins the domain with most registers this near, in um
set spare_domain_reach 15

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
  delays_as_tabled
  read_constraints
  set ::loaded_modes {}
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

# Clock tree
# The tree is SLVT, whose buffers change delay least between SS and FF (a
# ratio of about 1.6 against 1.8 for RVT).
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 10
set clock_sink_cluster 24
# Leaves span at most this, in um, so that a lone spare register gets a
# short leaf of its own rather than a long wire to far-off islands
set clock_sink_diameter 20
set clock_domains {clk_smp clk_fab clk_ring}

# Insertion
# Each root is lifted until the middle of its latest SS and earliest FF
# arrival reaches the middle of the insertion window. A cell stage widens the
# span between those two by about 0.6 of its FF delay and a wire by almost
# nothing, so the lift is mostly wire: a buffer at the port, as few waypoints
# at the die's far corners as will do, and a wire into the root that the
# router lengthens in turns. The lift nets are held to M4 and M5.
set clock_insertion_target 300
set clock_trunk_layers M4-M5
set clock_lift_buffer BUFx24_ASAP7_75t_SL
# Waypoints stand this far inside the die corners, in um, just inside the core
set clock_lift_margin 3.0
# The estimate counts the turns of a lengthened wire as load on its driver,
# and reads the delay that they add 2.3 times short (clk_smp of run 10). The
# wire into a root may add at most 60 ps, which brings the root's input slew
# to about 260 ps (320 allowed).
set clock_turns_gain 2.3
set clock_turns_reach 60
set clock_lift_tolerance 2
# The trim stage sets the middle on extracted wires to within this, in ps
set clock_trim_tolerance 1

# Repair
# Hold is padded to 12 ps on estimated wires, for what routing and
# extraction change, and to 5 ps on extracted wires in the ECO round.
set port_buffer BUFx4_ASAP7_75t_R
# scan_en's value in each mode
set scan_enable_case [dict create func 0 shift 1]
set hold_margin 12
# Registers at the ends of near paths, sized once at detailed placement
# (ps of setup slack at SS with ideal clocks, and the loads from which a
# launching register takes the next drive). Repair never sizes a register.
set flop_margin 40
set flop_fanout 4
set setup_margin 5
set eco_hold_margin 5
# Inputs timed against the clock edge at the pin, whose hold needs about
# the tree's insertion in padding
set pin_timed_inputs {smp_data[*] smp_marker}

# Routing and finish
set routing_adjustment 0.25
# Each threshold voltage has its own implant layer, so a gap is filled with
# cells of the flavour beside it.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set rcx_rules $platform_dir/rcx_patterns.rules

# Parasitics of the routed layout, handed to the timer through a SPEF file
# The layout tool's own extractor read about 10% more capacitance than
# sign-off's from the same DEF and rules, 20 to 25% on the clock lift nets,
# which put the shift-mode hold of clk_smp to clk_ring paths 30 ps over
# sign-off's. The routed layout is therefore extracted by OpenROAD, as
# sign-off extracts it (flow/extract.tcl).
proc read_extracted_parasitics {spef} {
  set def [file rootname $spef]_extract.def
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -no_splash -exit \
    $::flow_scripts/extract.tcl > [file rootname $spef]_extract.log 2>@1
  file delete $def
  read_spef $spef
}

# Slew, load and fanout repair of every net
# The timer gives a net that case analysis holds constant no slew, while
# sign-off times its slew, so scan_en's case is lifted for the repair. With
# it in place, an INVx1 of release 2.1's first build drove 11 scan enable
# pins at 341 ps against the 320 ps limit at SS, seen only at sign-off.
proc with_scan_enable_free {script} {
  global loaded_modes scan_enable_case
  set modes [expr {[llength $loaded_modes] ? $loaded_modes : {func}}]
  foreach mode $modes {
    if {[llength $loaded_modes]} { set_mode $mode }
    unset_case_analysis [get_ports scan_en]
  }
  set result [uplevel 1 $script]
  foreach mode $modes {
    if {[llength $loaded_modes]} { set_mode $mode }
    set_case_analysis [dict get $scan_enable_case $mode] [get_ports scan_en]
  }
  return $result
}

proc repair_design_every_net {} {
  with_scan_enable_free { repair_design_all_nets }
}

# Pins over a slew or capacitance limit, nets under case analysis included
proc design_rule_violations {} {
  with_scan_enable_free {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  }
  return [regexp -all {VIOLATED} $text]
}

# Corners and modes
# Setup is repaired at SS and hold at every corner, in both modes. The
# memories have one typical view, which every corner shares.
set corner_names {ss tt ff}
# The layout is built against the flow's SDC (SDC_FILE, the faster grade's);
# the final reports, views and hand-off SDC of another grade read that
# grade's functional SDC from GRADE_SDC.
set func_sdc $sdc_file
if {[info exists ::env(GRADE_SDC)] && $::env(GRADE_SDC) ne ""} { set func_sdc $::env(GRADE_SDC) }
set mode_sdc [dict create func $func_sdc shift constraints/shift.sdc]

proc corner_lib_files {corner} {
  global lib_dir macro_masters
  set tag [string toupper $corner]
  set files {}
  foreach vt {R L SL} {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach master $macro_masters { lappend files $lib_dir/$master.lib }
  return $files
}

# A checkpoint timed in the given modes at the given corners, one scene for
# each pair (func_ss and so on). Port budgets count from the tree's mean
# arrival once ::clock_tree_built is set, so that is set before the
# constraints are read. A SPEF given here is read before the constraints, so
# that the port budgets' reference register is chosen on extracted wires, as
# sign-off chooses it, and read again after them, in sign-off's order.
proc load_scenes {name {modes {func shift}} {corners {}} {built 1} {spef ""}} {
  global tech_lef cell_lefs macro_masters platform_dir results_dir corner_names mode_sdc rcx_rules
  if {$corners eq ""} { set corners $corner_names }
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
  set read {}
  foreach corner $corners {
    foreach lib [corner_lib_files $corner] {
      if {$lib in $read} continue
      read_liberty $lib
      lappend read $lib
    }
  }
  read_db $results_dir/$name.odb
  set ::loaded_modes $modes
  foreach mode $modes { set_mode $mode }
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_lib_files $corner]
    }
  }
  delays_as_tabled
  if {$spef ne ""} { read_spef $spef }
  set ::clock_tree_built $built
  foreach mode $modes { read_mode_constraints $mode }
  source $platform_dir/setRC.tcl
  estimate_with_rules $rcx_rules
  set_dont_use $::dont_use_cells
  if {$spef ne ""} { read_spef $spef }
}

proc read_mode_constraints {mode} {
  global mode_sdc
  set sdc [dict get $mode_sdc $mode]
  with_output_to_variable messages { read_sdc -mode $mode $sdc }
  foreach line [split $messages \n] {
    # Several scenes for one mode are expected. The FF RVT library lacks an
    # arc group of XNOR2x2 and XOR2x2, which the timer passes by.
    if {[regexp {STA-1556|STA-1122} $line]} continue
    if {[regexp {WARNING|ERROR} $line]} {
      puts $messages
      error "$sdc does not read cleanly"
    }
  }
}

# Clock arrival at each rising-edge flop of each clock in one scene, midway
# between early and late as the port budgets take it
proc clock_arrivals {scene} {
  set arrivals {}
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set head "($name ^) r "
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[get_property [$pin instance] ref_name] in $::macro_masters} continue
      with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
      set at [string first $head $text]
      if {$at < 0} continue
      if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
      dict lappend arrivals $name [expr {($early + $late) / 2}]
    }
  }
  return $arrivals
}

proc clock_means {scene} {
  dict map {clock times} [clock_arrivals $scene] { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }
}

# Middle of the latest SS and the earliest FF arrival of each clock, which
# the insertion window bounds at both ends
proc insertion_middles {} {
  set ss [clock_arrivals func_ss]
  set ff [clock_arrivals func_ff]
  dict map {clock times} $ss { expr {([tcl::mathfunc::max {*}$times] + [tcl::mathfunc::min {*}[dict get $ff $clock]]) / 2} }
}

# Path classes for the hold report
# A memory pin at the end is sram, an SI pin is scan, and launch and capture
# under different clock ports is cross. In shift mode one clock runs on all
# three ports, so the domain is the port that the clock pin hangs from.
proc clock_port_of {inst_name} {
  global clock_ports_seen
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { return "" }
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk wclk}} { set clock_pin $iterm }
  }
  if {$clock_pin eq ""} { return "" }
  set net [$clock_pin getNet]
  set visited {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[info exists clock_ports_seen($name)]} { return $clock_ports_seen($name) }
    lappend visited $name
    set port ""
    foreach bterm [$net getBTerms] { set port [$bterm getName] }
    if {$port ne ""} {
      foreach seen $visited { set clock_ports_seen($seen) $port }
      return $port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set next [$cell findITerm $input]
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

proc path_class {path} {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  if {[get_property $end is_port]} { return port }
  if {[get_property [$end instance] ref_name] in $::macro_masters} { return sram }
  if {[get_name [$end liberty_port]] eq "SI"} { return scan }
  if {[get_property $start is_port]} { return port }
  set launch [clock_port_of [get_full_name [$start instance]]]
  set capture [clock_port_of [get_full_name [$end instance]]]
  if {$launch ne $capture} { return cross }
  return other
}

# Buffers added since the instance list before, with the class and slack of
# the worst hold path through each
proc write_hold_buffers {file before} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $file w]
  puts $out "instance\tcell\tarea_um2\tclass\thold_slack_ps"
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set master [$inst getMaster]
    if {![regexp {^(BUF|HB)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set path [lindex [find_timing_paths -path_delay min -through [get_pins [$inst getName]/Y]] 0]
    if {$path eq ""} {
      set class none
      set slack ""
    } else {
      set class [path_class $path]
      set slack [format %.1f [get_property $path slack]]
    }
    puts $out [format "%s\t%s\t%.4f\t%s\t%s" [$inst getName] [$master getName] $area $class $slack]
  }
  close $out
}

# Setup and hold of every scene
proc report_scenes {file} {
  set out [open $file w]
  puts $out [format "%-10s %10s %12s %10s %12s %8s" scene setup_wns setup_tns hold_wns hold_tns hold_ends]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set figures {}
    foreach side {max min} {
      set worst 0.0
      set total 0.0
      set count 0
      foreach path [find_timing_paths -scenes $name -path_delay $side -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr count
      }
      lappend figures $worst $total $count
    }
    lassign $figures setup_wns setup_tns setup_count hold_wns hold_tns hold_count
    set line [format "%-10s %10.1f %12.1f %10.1f %12.1f %8d" $name $setup_wns $setup_tns $hold_wns $hold_tns $hold_count]
    puts $out $line
    puts $line
  }
  close $out
}
