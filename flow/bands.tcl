# Link band density and congestion

source [file join [file dirname [info script]] common.tcl]
open_stage 5_place

set bands [link_bands]

# Add the middle of the core, where the crossbar wiring meets, for reference
lassign [core_box] x0 y0 x1 y1
dict set bands centre [list [expr {$x0 + ($x1 - $x0) / 4.0}] [expr {$y0 + ($y1 - $y0) / 4.0}] \
  [expr {$x1 - ($x1 - $x0) / 4.0}] [expr {$y1 - ($y1 - $y0) / 4.0}]]

# Sum the overflow of the congested gcells in each band from a congestion report
proc band_overflow {bands file} {
  set overflow [dict create total 0]
  dict for {group band} $bands {
    dict set overflow $group 0
  }
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> excess]} {
      set pending $excess
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      set x [expr {($x0 + $x1) / 2.0}]
      set y [expr {($y0 + $y1) / 2.0}]
      dict incr overflow total $pending
      dict for {group band} $bands {
        lassign $band bx0 by0 bx1 by1
        if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
          dict incr overflow $group $pending
        }
      }
    }
  }
  close $stream
  return $overflow
}

# Route globally with the flow's capacity, then again with half the tracks
# held back, which shows where the wiring would run short first
global_route -allow_congestion -congestion_report_file $pnr_dir/reports/congestion.rpt
set overflow [band_overflow $bands $pnr_dir/reports/congestion.rpt]
set_global_routing_layer_adjustment $signal_layers $stress_adjustment
global_route -allow_congestion -congestion_report_file $pnr_dir/reports/congestion_stress.rpt
set stress_overflow [band_overflow $bands $pnr_dir/reports/congestion_stress.rpt]

# Write the table
set report [open $pnr_dir/reports/bands.rpt w]
puts $report "replay_arrangement $replay_arrangement"
puts $report [format "%-7s %-27s %6s %8s %8s %8s" band box_um depth density overflow stressed]
dict for {group band} $bands {
  lassign $band x0 y0 x1 y1
  set density [band_density $band]
  set depth [expr {$group in {link_w link_e} ? $x1 - $x0 : $y1 - $y0}]
  set line [format "%-7s %6.1f %6.1f %6.1f %6.1f %6.1f %8.3f %8d %8d" $group $x0 $y0 $x1 $y1 $depth $density \
    [dict get $overflow $group] [dict get $stress_overflow $group]]
  puts $line
  puts $report $line
  if {$group ne "centre" && $density > $band_density_limit} {
    puts [format "band %s is at %.1f%% density, over %.0f%%" $group [expr {100 * $density}] [expr {100 * $band_density_limit}]]
  }
}
puts $report [format "%-7s %34s %8s %8d %8d" total {} {} [dict get $overflow total] [dict get $stress_overflow total]]
puts "global-route overflow [dict get $overflow total], with half the tracks held back [dict get $stress_overflow total]"
close $report
