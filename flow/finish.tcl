# Fill, then the final database, DEF and netlist
source [file dirname [info script]]/settings.tcl
load_checkpoint 11_eco

filler_placement $fill_cells
global_connect
check_placement
check_macros
check_supplies

set fill_masters {}
foreach pattern [concat $fill_cells $tap_cell] { lappend fill_masters $pattern }
write_db $results_dir/12_final.odb
write_def $results_dir/12_final.def
write_verilog -remove_cells $fill_masters $results_dir/12_final.v
report_design_area
