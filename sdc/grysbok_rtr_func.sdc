# grysbok_rtr functional mode

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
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

# Hold scan shift off. Every flop then loads its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" link_*]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# Link ports
set link_inputs [get_ports -filter "direction == input" link_*]
set link_outputs [get_ports -filter "direction == output" link_*]
set_input_delay {*}$core -max 590 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 590 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Local port
set local_inputs [get_ports -filter "direction == input" loc_*]
set local_outputs [get_ports -filter "direction == output" loc_*]
set_input_delay {*}$core -max 470 $local_inputs
set_input_delay {*}$core -min 0 $local_inputs
set_output_delay {*}$core -max 470 $local_outputs
set_output_delay {*}$core -min 0 $local_outputs

# Register port
set register_inputs [get_ports -filter "direction == input" ahb_*]
set register_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 1100 $register_inputs
set_input_delay {*}$fabric -min 0 $register_inputs
set_output_delay {*}$fabric -max 1100 $register_outputs
set_output_delay {*}$fabric -min 0 $register_outputs

# Both reset pins are asynchronous and enter two-flop synchronizers (core_rst_n also reaches the register
# block's own hclk synchronizer). Bound each wire to one core_clk period so that the synchronizers see the
# edge within a cycle, and drop the hold check, which a synchronizer makes meaningless.
set reset_inputs [get_ports {core_rst_n hresetn}]
set_max_delay 1176 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# core_clk and hclk are asynchronous. Every path between them ends in a two-flop synchronizer or in a
# register that loads data held stable from request to acknowledge. One core_clk period bounds each such
# path, so held data settle before the synchronized request that qualifies them, and hold is not checked.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Scan ports carry nothing while scan_en is held low, and the shift mode holds them to the tester's budget.
# Once the chains are stitched, bound them here as asynchronous ports and drop their hold check, like the
# reset pins. Before that they reach no flop, and an exception on them would match no path.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set scan_nets [get_nets -quiet scan_in*]
if {[llength $scan_nets] && [llength [get_pins -quiet -of_objects $scan_nets]]} {
    set_max_delay 1176 -ignore_clock_latency -from $scan_inputs
    set_max_delay 1176 -ignore_clock_latency -to $scan_outputs
    set_false_path -hold -from $scan_inputs
    set_false_path -hold -to $scan_outputs
}
