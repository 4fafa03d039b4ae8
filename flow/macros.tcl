# Macro placement

set unit [[ord::get_db_block] getDbUnitsPerMicron]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set spans [edge_spans]
dict with spans {}

# Find the replay and reorder stores
set pairs [macro_pairs]

# Snap to the macro grid, which keeps the M4 pins on track and the rows in step
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set master [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$master getWidth] / double($unit)}]
set macro_height [expr {[$master getHeight] / double($unit)}]
set pair_width [expr {2 * $macro_width}]

# Place one store back to back, pins facing out on both sides
proc place_pair {pair x y} {
  global macro_width macro_height macro_grid_x macro_grid_y
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set x [snap $x $macro_grid_x]
  set y [snap $y $macro_grid_y]
  while {$x + 2 * $macro_width > $core_x1 + 0.0005} {
    set x [expr {$x - $macro_grid_x}]
  }
  while {$y + $macro_height > $core_y1 + 0.0005} {
    set y [expr {$y - $macro_grid_y}]
  }
  while {$x < $core_x0 - 0.0005} {
    set x [expr {$x + $macro_grid_x}]
  }
  while {$y < $core_y0 - 0.0005} {
    set y [expr {$y + $macro_grid_y}]
  }
  lassign $pair left right
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation R0
  place_macro -macro_name [$right getName] -location [list [expr {$x + $macro_width}] $y] -orientation MY
  foreach inst $pair {
    $inst setPlacementStatus FIRM
  }
  puts [format "placed %s and %s at %.3f %.3f" [$left getName] [$right getName] $x $y]
}

if {$replay_arrangement eq "flush"} {
  set setback 0.0
} elseif {$replay_arrangement eq "setback"} {
  set setback $replay_setback
} else {
  error "unknown replay arrangement $replay_arrangement"
}

# Place the replay pairs behind their link pins
set side_centre_y [expr {([lindex $side_link_span 0] + [lindex $side_link_span 1]) / 2.0 - $macro_height / 2.0}]
place_pair [lindex [dict get $pairs link_n] 0] \
  [expr {([lindex $north_span 0] + [lindex $north_span 1]) / 2.0 - $macro_width}] \
  [expr {$core_y1 - $setback - $macro_height}]
place_pair [lindex [dict get $pairs link_w] 0] [expr {$core_x0 + $setback}] $side_centre_y
place_pair [lindex [dict get $pairs link_e] 0] [expr {$core_x1 - $setback - $pair_width}] $side_centre_y
place_pair [lindex [dict get $pairs link_s] 0] \
  [expr {([lindex $south_span 0] + [lindex $south_span 1]) / 2.0 - $macro_width}] \
  [expr {$core_y0 + $setback}]

# Place the reorder banks in one row behind the local port
set row_width [expr {2 * $pair_width + $reorder_channel}]
set row_x [expr {([lindex $local_span 0] + [lindex $local_span 1]) / 2.0 - $row_width / 2.0}]
if {$row_x - $core_x0 < $min_channel} {
  set row_x $core_x0
}
set row_y [expr {$core_y0 + $reorder_setback}]
lassign [dict get $pairs loc] bank_a bank_b
place_pair $bank_a $row_x $row_y
place_pair $bank_b [expr {$row_x + $pair_width + $reorder_channel}] $row_y

# Block placement in channels too narrow for logic
set channels [narrow_channels]
foreach channel $channels {
  lassign $channel x0 y0 x1 y1 width
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  puts [format "soft blockage over the %.2f um channel %.2f %.2f %.2f %.2f" $width $x0 $y0 $x1 $y1]
}
puts "[llength $channels] channels under $min_channel um blocked"
