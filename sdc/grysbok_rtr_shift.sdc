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

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# Scan ports. Chain 15 holds the hclk flops, and every other chain holds core_clk flops.
set fabric_chain 15
set core_scan_inputs {}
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

# Scan enable. Time scan_en as a switching input, because the tester lowers it between the last shift edge and
# the capture edge and raises it again before the next shift. While it is high every flop loads its scan input
# and every clock gate is open, and while it is low they work as in the functional mode, so this mode times
# both. It reaches the scan flops and clock gates of both clocks, so it takes the scan budget of each.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core -max 4000 $scan_enable
set_input_delay {*}$core -min 0 $scan_enable
set_input_delay {*}$fabric -max 4000 -add_delay $scan_enable
set_input_delay {*}$fabric -min 0 -add_delay $scan_enable

# Bound the path from the budget of one clock to the pins of the other by one shift period, without clock
# latency, as the pins' own clock times them. The tester holds scan_en to the budgets of both clocks, so such
# a path is no real crossing, and the bound between the clocks below would wrongly hold its 4,000 ps to
# 1,176 ps. The hold check of each pin stays with its own clock.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -through $scan_enable -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -through $scan_enable -to [get_clocks core_clk]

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

# No chain mixes the clocks, so no path between core_clk and hclk carries data while scan_en is high. In the
# capture cycle the tester pulses the two clocks at least one shift period apart, or only one of them, so each
# such path has a period or more from launch to capture and none is captured on the edge that launches it.
# Keep the functional bound on them and drop their hold check, which the two unrelated clock trees would
# otherwise fail.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
