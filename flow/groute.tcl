# Global route

source [file join [file dirname [info script]] backend.tcl]
open_scenes 6_cts
estimate_parasitics -placement
read_modes 1

# Route on the signal layers. The router stops on overflow, where a gcell
# edge has no free track left, and the route is then kept for study.
proc route_or_stop {args} {
  global pnr_dir
  if {[catch {global_route {*}$args} message]} {
    write_db $pnr_dir/7_groute_overflow.odb
    error "global route overflows: $message"
  }
}

set congestion_file $pnr_dir/reports/7_groute_congestion.rpt
file delete $congestion_file
route_or_stop -congestion_iterations $congestion_iterations -congestion_report_file $congestion_file
estimate_parasitics -global_routing
report_figures 7_groute_first [dict create edges_over_reserve [congestion_overflow $congestion_file]]

# Repair on the routes' parasitics, and route what the repair changed
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $route_hold_margin -hold_missed_only
detailed_placement
route_or_stop -end_incremental -congestion_report_file $congestion_file
estimate_parasitics -global_routing

# Check the antenna rules on the routes
set antennas [check_antennas -report_file $pnr_dir/reports/7_groute_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  set antennas [check_antennas -report_file $pnr_dir/reports/7_groute_antennas.rpt]
}

# Edges over the capacity that the layer adjustment leaves still have free tracks
report_figures 7_groute [dict create overflow 0 edges_over_reserve [congestion_overflow $congestion_file] \
  antenna_violations $antennas]
report_paths 7_groute
save_stage 7_groute
