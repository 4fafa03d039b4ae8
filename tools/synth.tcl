# grysbok_rtr synthesis

# Arguments from tools.mk
set platform [dict get $argv platform]
set out [dict get $argv out]
set buf_depth [dict get $argv buf_depth]
file mkdir $out
set_thread_count [dict get $argv threads]
puts "synth: BUF_DEPTH $buf_depth, platform $platform, output $out"

# Read the slow corner. The first library sets the units, so the memories come last.
foreach library [dict get $argv libraries] {
    read_liberty $library
}

# Read wires from the technology
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{L,SL}_1x_*.lef]
read_lef [lsort [glob $platform/lef/fakeram*.lef]]
flow_source $platform/setRC.tcl

# Bar cells the platform keeps out of placement, and the scan flops that the scan swap adds later
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}

# Bar flops that have no SDFH twin, and latches
set_dont_use {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Tie cells and port buffers
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Keep every register of the RTL, in its own polarity, for the register-level checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate enabled registers with the library clock gate
set_clock_gating

# Read the RTL
read_rtl -top grysbok_rtr -include rtl -parameter BUF_DEPTH=$buf_depth [dict get $argv sources]
read_sdc -read_dir /opt/signoff [dict get $argv sdc]

# Keep the unit clock gates, which the RTL places, even where one is always enabled
set unit_gates [get_cells -filter "ref_name =~ ICG*"]
puts "synth: [llength $unit_gates] unit clock gates kept"
set_dont_touch $unit_gates

# Synthesize
synthesize -stages $out/hints
write_hints $out/hints
write_netlist $out/grysbok_rtr.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/checks.txt
puts "synth: netlist $out/grysbok_rtr.v"

# Count cells by kind and threshold
set cells 0
set area 0.0
set flops 0
set gates 0
set macros 0
set macro_area 0.0
set slvt 0
set barred {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {[string match fakeram* $master]} {
        incr macros
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
    if {[string match DFF* $master] || [string match SDF* $master]} {
        incr flops
        if {![string match DFFHQNx* $master]} {
            lappend barred $master
        }
    }
    if {[string match ICG* $master]} {
        incr gates
    }
}
set slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]

# Write the counts
set report [open $out/counts.txt w]
puts $report "buf_depth $buf_depth"
puts $report "cells $cells"
puts $report "flops $flops"
puts $report "clock_gates $gates"
puts $report "lvt [expr {$cells - $slvt}]"
puts $report "slvt $slvt"
puts $report [format "slvt_pct %.1f" $slvt_pct]
puts $report [format "cell_area_um2 %.1f" $area]
puts $report "macros $macros"
puts $report [format "macro_area_um2 %.1f" $macro_area]
close $report
puts [format "synth: %d cells, %d flops, %d clock gates, SLVT %.1f%%, %.1f um2, %d macros" \
    $cells $flops $gates $slvt_pct $area $macros]

# Fail on a flop that the scan swap can't map
if {[llength $barred]} {
    error "flops without an SDFH twin: [lsort -unique $barred]"
}
