# Abstract LEF of the final layout
source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_db $results_dir/12_final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/tsa.lef
