# Placement

source [file join [file dirname [info script]] common.tcl]
open_stage 4_scan_stitch

# Place again for timing, now that the chains are stitched
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Put a buffer at every port, which sign-off asks for and later repairs keep
buffer_ports -buffer_cell $port_buffer

# Repair slew, capacitance and fanout. The functional constraints hold
# scan_en at 0, so its tree is only built when ports under case analysis are
# let in. The shift constraints time it from the clock tree on.
repair_design -case_ports
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report slow-corner setup by clock
proc clock_slack {clock} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst 0.0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  if {[llength $paths] == 0} {
    set worst [get_property [lindex [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1] 0] slack]
  }
  return [list $worst $total [llength $paths]]
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
}

set report [open $pnr_dir/reports/place.rpt w]
foreach clock {core_clk hclk} {
  lassign [clock_slack $clock] worst total failing
  set line [format "%s setup wns_ps %.1f tns_ps %.1f failing_endpoints %d" $clock $worst $total $failing]
  puts $line
  puts $report $line
}
puts $report [format "cells %d slvt_pct %.1f cell_area_um2 %.1f" $cells [expr {100.0 * $slvt / $cells}] $cell_area]
close $report
report_design_area
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $pnr_dir/reports/check_setup.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $pnr_dir/reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/reports/place_drv.rpt

lassign [clock_slack core_clk] core_wns
if {$core_wns < $core_wns_target} {
  puts [format "core_clk WNS %.1f ps misses the placement target of %.1f ps" $core_wns $core_wns_target]
}

save_stage 5_place
