# Functional ECO: slew and load limits at the slow corner

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] eco_frozen.tcl]
set started [clock seconds]
open_corner 8_eco_hold $wc_corner_tag
read_spef $pnr_dir/eco/8_eco_hold.spef
read_modes 1

# Mend the slews and loads of the new cells and the hold cells, with every
# start cell held in place
set starts [start_cells $pnr_dir/eco/start_cells.txt]
set before [eco_snapshot]
remove_fillers
global_route -start_incremental
repair_design
legalize_new $starts
set counts [route_changed $before 8_eco]
set antennas [check_antennas -report_file $pnr_dir/reports/8_eco_antennas.rpt]
eco_finish 8_eco $counts $antennas $started
