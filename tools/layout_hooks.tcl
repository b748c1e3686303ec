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
