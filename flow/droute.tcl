# Detailed route

source [file join [file dirname [info script]] backend.tcl]
open_scenes 7_groute
estimate_parasitics -global_routing
read_modes 1

# Start only from a global route that nearly meets setup
set routed_slack [scene_slack $setup_scene max]
if {$routed_slack < $droute_setup_floor} {
  error [format "setup slack %.1f ps at global route is under %.1f ps; mend the global route first" $routed_slack $droute_setup_floor]
}

# Route on the tracks, curing antenna violations on the way
set drc_file $pnr_dir/reports/8_droute_drc.rpt
detailed_route -output_drc $drc_file -droute_end_iter $droute_end_iteration \
  -droute_time_limit $droute_time_limit -verbose 1
set first_violations [finish_route]

# Time the routes on extracted parasitics
set extract_args [list -for_timing -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics {*}$extract_args
report_figures 8_droute_first [dict create drc_violations $first_violations]

# Repair where either mode's setup or hold misses
if {[scene_slack $setup_scene max] < 0 || [scene_slack shift_slow max] < 0 || [scene_slack func_fast min] < 0 ||
    [scene_slack shift_fast min] < 0} {
  repair_routed_timing -rounds $routed_repair_rounds -setup_margin $setup_margin -hold_margin $routed_hold_margin \
    -hold_args -hold_missed_only -extract_args $extract_args -route_args [list -droute_time_limit $droute_time_limit]
}

# Fill the rows
filler_placement $filler_masters
global_connect
check_placement -verbose

# Count what the router's checker still finds
detailed_route -check_only -output_drc $drc_file
set violations [drc_count $drc_file]
set antennas [check_antennas -report_file $pnr_dir/reports/8_droute_antennas.rpt]
extract_parasitics {*}$extract_args

report_figures 8_droute [dict create drc_violations $violations antenna_violations $antennas]
report_paths 8_droute
save_stage 8_droute
