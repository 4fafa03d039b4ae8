# Functional ECO: hold repair at the fast corner

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] eco_frozen.tcl]
set started [clock seconds]
open_corner 8_droute $bc_corner_tag
read_spef $pnr_dir/eco/8_droute.spef
read_modes 1
report_figures 8_eco_${bc_corner_tag}_before

# Keep hold cells off the nets into setup-critical endpoints
set guarded 0
set stream [open $pnr_dir/eco/setup_guard.txt]
while {[gets $stream name] >= 0} {
  set net [[[sta::sta_to_db_pin [get_pins $name]] getNet] getName]
  set_dont_touch [get_nets $net]
  incr guarded
}
close $stream
puts "eco: $guarded guarded endpoints"

# Repair hold on the extracted wires, with every start cell held in place
set starts [start_cells $pnr_dir/eco/start_cells.txt]
set before [eco_snapshot]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
legalize_new $starts
set counts [route_changed $before 8_eco_hold]
set antennas [check_antennas -report_file $pnr_dir/reports/8_eco_hold_antennas.rpt]
eco_finish 8_eco_hold $counts $antennas $started
