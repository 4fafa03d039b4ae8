# Final timing and views

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
open_scenes 8_eco
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_modes 1

report_figures 9_final [dict create drc_violations [drc_count $pnr_dir/reports/8_eco_drc.rpt]]
report_paths 9_final
report_clock_tree $pnr_dir/reports/9_final_clock.rpt
report_scan_enable $pnr_dir/reports/9_final_scan_enable.rpt
report_clock_min_period -scale_port_delays > $pnr_dir/reports/9_final_min_period.rpt
report_cell_usage > $pnr_dir/reports/9_final_cells.rpt

# Write the netlist without physical cells, and the parasitics
write_verilog -remove_cells $physical_masters $pnr_dir/9_final.v
write_spef $pnr_dir/9_final.spef
save_stage 9_final
