# Fill, then the final database, DEF and netlist
source [file dirname [info script]]/settings.tcl
load_checkpoint 11_recover

set block [ord::get_db_block]

# Every port on the net of its own name, or the written netlist joins a port
# to another net that carries its name
set renamed 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getName] ne [$bterm getName]} {
    puts "port [$bterm getName] is on net [[$bterm getNet] getName]"
    incr renamed
  }
}
if {$renamed} { error "$renamed ports are on nets of other names" }

filler_placement $fill_cells
global_connect
check_placement
check_macros
check_supplies

write_db $results_dir/12_final.odb
write_def $results_dir/12_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results_dir/12_final.v
report_design_area
