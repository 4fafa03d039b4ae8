# Floorplan

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $netlist_file
link_design $top_module
load_timing

# Sum the cell area with every flop counted as its scan version
set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($unit * $unit)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[dict exists $scan_swap_map $name]} {
    set scan_master [$db findMaster [dict get $scan_swap_map $name]]
    set scan_area [expr {$scan_area + [$scan_master getWidth] * [$scan_master getHeight] / double($unit * $unit) - $area}]
    incr flop_count
  }
}
set start_area [expr {$cell_area + $scan_area + $macro_area}]
puts [format "cells %.1f um2, scan swap +%.1f um2 on %d flops, macros %.1f um2" $cell_area $scan_area $flop_count $macro_area]

# Size the core
set site {}
foreach lib [$db getLibs] {
  if {$site eq {}} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {[$site getWidth] / double($unit)}]
set row_height [expr {[$site getHeight] / double($unit)}]
set core_area [expr {$start_area / $start_utilization}]
set core_height [expr {sqrt($core_area * $core_aspect)}]
set core_width [expr {$core_area / $core_height}]
# Keep the core on whole steps of the macro grid, so a pair can stand flush with any edge
set site_step [expr {int(round($macro_grid_x / $site_width))}]
set row_step [expr {int(round($macro_grid_y / $row_height))}]
set sites [expr {$site_step * int(round($core_width / $site_width / $site_step))}]
set rows [expr {$row_step * int(round($core_height / $row_height / $row_step))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing

set utilization [expr {100.0 * $start_area / ($core_width * $core_height)}]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
puts [format "core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um, aspect %.3f, starting utilization %.2f%%" \
  $core_width $core_height $rows $sites $die_width $die_height $aspect $utilization]
if {$aspect > $aspect_limit} {
  error "core aspect ratio $aspect is over $aspect_limit"
}

# Place the macros and pins
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

# Record the floorplan figures
file mkdir $pnr_dir/reports
set report [open $pnr_dir/reports/floorplan.rpt w]
puts $report [format "cell_area_um2 %.2f" $cell_area]
puts $report [format "scan_swap_area_um2 %.2f" $scan_area]
puts $report [format "flops %d" $flop_count]
puts $report [format "macro_area_um2 %.2f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "aspect %.3f" $aspect]
puts $report [format "start_utilization_pct %.2f" $utilization]
puts $report "replay_arrangement $replay_arrangement"
foreach inst [macro_insts] {
  set box [$inst getBBox]
  puts $report [format "macro %s %s %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]]
}
close $report

save_stage 1_floorplan
