# Spliced DEF read back into a database, checked against the rules
source [file dirname [info script]]/../flow/settings.tcl

set work $::env(ROUTE_WORK)
file mkdir $work

# Flags that a DEF does not carry
# With ROUTE_FLAGS_DB, dont_touch on cells and nets and the LOCKED status
# are taken from that database (the release's or the patched one), whose
# technology and cells then serve for the DEF as well.
set touched_cells {}
set touched_nets {}
set locked {}
if {[info exists ::env(ROUTE_FLAGS_DB)]} {
  read_db $::env(ROUTE_FLAGS_DB)
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} { lappend touched_cells [$inst getName] }
    if {[$inst getPlacementStatus] eq "LOCKED"} { lappend locked [$inst getName] }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} { lappend touched_nets [$net getName] }
  }
  odb::dbChip_destroy [[ord::get_db] getChip]
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
}
read_def $::env(ROUTE_DEF_OUT)
set block [ord::get_db_block]

# A cell or net that the ECO removed has no flag to take back
set missing 0
foreach name $touched_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { incr missing; continue }
  $inst setDoNotTouch 1
}
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { incr missing; continue }
  $inst setPlacementStatus LOCKED
}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { incr missing; continue }
  $net setDoNotTouch 1
}
puts "flags restored: [llength $touched_cells] dont_touch cells, [llength $locked] locked cells,\
  [llength $touched_nets] dont_touch nets, $missing not found"

drt::check_drc -output_file $work/check_drc.rpt
if {[file exists $work/check_drc.rpt] && [file size $work/check_drc.rpt] > 0} {
  error "design rule violations in $::env(ROUTE_DEF_OUT), listed in $work/check_drc.rpt"
}
write_db $::env(ROUTE_DB_OUT)
