# Layout commands that go beyond OpenROAD's, behind neutral names for flow/

# Estimates from the extraction rules
# Placement and global-route estimates then follow the rules that the routed
# layout is extracted with, in place of the platform's fixed layer figures.
proc estimate_with_rules {rules} {
  set_extraction_rules_file $rules
}

# A net held to a layer range and, where length is over 0, routed at least
# that long in um; the detailed router makes up the length in turns of wire
proc hold_net_route {net_name layers length} {
  set_net_routing -layers $layers -min_length $length [get_nets $net_name]
}

# Clock tree with a bound on the skew that it builds, in ps; without the
# bound the tree builder spends skew on timing
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Slew, capacitance and fanout repair, nets held by case analysis included
proc repair_design_all_nets {} {
  repair_design -case_ports
}

# Hold repair that pads only the ends under the margin, in ps; ends that
# meet it narrowly get nothing
proc repair_hold_missed {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Cell delays read from the Liberty tables as they stand, as sign-off's timer
# reads them. The layout timer otherwise takes a few ps off a gate whose
# inputs switch together (2.8 ps on one AO32 of a port path at FF), which
# moved the hold slack of some shift ends by up to 17 ps from sign-off's.
proc delays_as_tabled {} {
  set_joint_inputs 0
}
