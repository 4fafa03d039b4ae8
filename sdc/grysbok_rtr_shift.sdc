# grysbok_rtr scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they take 10% where the cells take 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Hold scan shift on. Every flop then loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# Scan ports. Chain 15 holds the hclk flops, and every other chain holds core_clk flops.
set fabric_chain 15
set core_scan_inputs [list scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain != $fabric_chain} {
        lappend core_scan_inputs "scan_in\[$chain\]"
        lappend core_scan_outputs "scan_out\[$chain\]"
    }
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set fabric_scan_inputs [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_outputs [get_ports "scan_out\[$fabric_chain\]"]
set_input_delay {*}$core -max 4000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 4000 $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric -max 4000 $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs

# Link and local ports
set core_inputs [get_ports -filter "direction == input" {link_* loc_*}]
set core_outputs [get_ports -filter "direction == output" {link_* loc_*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Register port
set register_inputs [get_ports -filter "direction == input" ahb_*]
set register_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 4000 $register_inputs
set_input_delay {*}$fabric -min 0 $register_inputs
set_output_delay {*}$fabric -max 4000 $register_outputs
set_output_delay {*}$fabric -min 0 $register_outputs

# The reset pins stay asynchronous in shift. Bound each wire to one functional core_clk period, as in
# the functional mode, and drop the hold check, which the synchronizers make meaningless.
set reset_inputs [get_ports {core_rst_n hresetn}]
set_max_delay 1176 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# No chain mixes the clocks, and in shift every flop loads its scan input, so the functional paths between
# core_clk and hclk carry nothing. Keep the functional bound on them and drop their hold check, which the
# two unrelated clock trees would otherwise fail.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
