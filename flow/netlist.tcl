# Netlist of a saved stage

source [file join [file dirname [info script]] common.tcl]
set stage $::env(NETLIST_STAGE)
read_libraries
read_db $pnr_dir/$stage.odb

# Leave out the taps, which have no logic
write_verilog -remove_cells [list $tap_master] $pnr_dir/$stage.v
puts "wrote $pnr_dir/$stage.v"
