# Timing repair after the clock tree and the scan order

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
open_scenes 6_scan_order
# The tree was built with clock wires estimated on this layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_modes 1
report_figures 6_scan_order

# Repair setup and hold in both modes, then the slews of hold cells that
# drive both reorder banks
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_figures 6_cts
report_paths 6_cts
report_clock_tree $pnr_dir/reports/6_cts_clock.rpt
save_stage 6_cts
