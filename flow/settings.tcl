# Layout settings by stage

# Inputs
set platform_dir $::env(PLATFORM_DIR)
set netlist_file $::env(NETLIST)
set sdc_file $::env(SDC_FILE)
set pnr_dir $::env(PNR_DIR)
set top_module grysbok_rtr
set thread_count 4

# Library
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavors {L SL}
set macro_master fakeram_256x64
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set wc_corner_tag SS
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Floorplan
set start_utilization 0.53
# The south edge carries the local port, the south link and the clocks, and
# six macros along its row, so the core is made 10% wider than it is tall.
set core_aspect 0.91
set aspect_limit 1.2
set core_margin 2.16

# Macros
set macro_halo 2.0
set replay_setback 20.0
set reorder_setback 20.0
set reorder_channel 14.0
set min_channel 10.0
# Macro positions step by the least common multiple of site width and M5
# pitch across, and of row height and M4 pitch up, so pins and rows stay on grid.
set macro_grid_x 0.432
set macro_grid_y 2.16
if {[info exists ::env(REPLAY_ARRANGEMENT)]} {
  set replay_arrangement $::env(REPLAY_ARRANGEMENT)
} else {
  set replay_arrangement setback
}

# Link bands
set band_depth 20.0
set band_density_limit 0.60

# Pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set pin_corner_keepout 8.0
set clock_pin_span 12.0
set pin_spread 0.9
# A common multiple of the M4 to M7 pitches
set pin_track_step 0.192

# Power grid
set rail_width 0.018
set m5_width 0.12
# At 10.8 um the drop estimate read 2.9% with default activity, at 5.4 um 1.6%.
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 10.8
# M8 alone carries current across the macro rows, where the core grid has no
# M6. With one VSS bump missing beside the south-west reorder bank, straps at
# 6 um read 3.9% of drop there (run S07). The M8 straps stay 0.6 um wide, since
# the M6 landings of their via stacks must stay under M6's width limit. M9 stops
# at 1.9 um to keep its 1 um spacing to the other net.
set m8_width 0.6
set m8_pitch 3.0
set m9_width 1.9
set m9_pitch 6.0
set macro_m5_width 0.12
set macro_m5_pitch 2.16
set macro_grid_halo 1.0
set upper_cut_pitch 0.114
set tap_distance 25.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set route_adjustment 0.25
set stress_adjustment 0.5

# Scan
set scan_chain_count 16
set scan_swap_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQx4_ASAP7_75t_L  SDFHx4_ASAP7_75t_L
  DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
  DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
  DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
  DFFLQx4_ASAP7_75t_L  SDFLx4_ASAP7_75t_L
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_buffer BUFx2_ASAP7_75t_L
set scan_inverter INVx2_ASAP7_75t_L
set scan_strip_width 12.0
# Lock-up latch, open while the clock is low, for a hop that passes from an
# early clock branch to a later one
set lockup_latch DLLx1_ASAP7_75t_L
# A chain keeps to a region of its own: its hops average at most this far
set scan_hop_limit 10.0
# Within a chain, leaf nets whose mean clock arrivals at FF lie within this
# window (ps) follow their places rather than their arrivals
set scan_arrival_window 0.0

# Placement
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_L
set stitch_overflow 0.25

# Timing
set core_wns_target -59

# Drop estimate
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set macro_power 3.0e-3
set bump_pitch 40.0
set bump_size 10.0
set supply_volts 0.63
