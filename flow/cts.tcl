# Clock tree, before the scan chains are ordered on it and timing is repaired

source [file join [file dirname [info script]] backend.tcl]
open_scenes 5_place
estimate_parasitics -placement
read_modes 0

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Line the unit clock gates up in one row above the clock pin
set gates [unit_gates]
set pin_box [[lindex [[$block findBTerm $core_clock_port] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $unit}]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set row_width 0.0
foreach gate $gates {
  set row_width [expr {$row_width + [[$gate getMaster] getWidth] / double($unit)}]
}
set x [expr {$pin_x - $row_width / 2.0}]
foreach gate $gates {
  place_inst -name [$gate getName] -location [list $x [expr {$core_y0 + $unit_gate_height}]]
  set x [expr {$x + [[$gate getMaster] getWidth] / double($unit)}]
}
detailed_placement
foreach gate $gates {
  $gate setPlacementStatus FIRM
  lassign [box_um [$gate getBBox]] gx0 gy0
  puts [format "unit gate %s at %.3f %.3f" [$gate getName] $gx0 $gy0]
}

# Take the SRAM clock pins off their gates until the tree stands. The tree
# builder would put them on a macro tree of their own, clocked well before
# the registers beside them.
set macro_gate [dict create]
foreach inst [macro_insts] {
  set iterm [$inst findITerm clk]
  set gate [net_driver [$iterm getNet]]
  if {$gate eq {} || [lsearch -exact $gates $gate] < 0} {
    error "the clock of [$inst getName] does not come straight from a unit gate"
  }
  dict set macro_gate $inst $gate
  $iterm disconnect
}

# Build the tree on the registers alone
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
estimate_parasitics -placement

# Give each SRAM a clock driver beside its pin, and feed a store's pair of
# drivers from one tap buffer that stands at the branch net it hangs on. The
# drivers keep the SRAMs' 25 fF, and the tap the wire to them, off the tree.
# The store hangs on the net of its gate's branch that brings the SRAMs'
# clock nearest their aim, the mean arrival at the branch's flops less the
# lead. A net further away pays for its wire.
proc clock_buffer {name} {
  global macro_clock_driver
  set block [ord::get_db_block]
  # Name the buffer apart from its net, since a netlist cannot hold a cell and a wire of one name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_driver] "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc place_at {inst x y} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
}

proc clock_driver {inst} {
  global macro_halo
  set pin [$inst findITerm clk]
  lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
  lassign [box_um [$pin getBBox]] px0 py0 px1 py1
  set x [expr {($px0 + $px1) < ($mx0 + $mx1) ? $mx0 - $macro_halo - 1.0 : $mx1 + $macro_halo + 1.0}]
  set driver [clock_buffer "[$inst getName]_clock"]
  $pin connect [[$driver findITerm Y] getNet]
  place_at $driver $x [expr {($py0 + $py1) / 2.0}]
  return $driver
}

proc store_arrival {pins} {
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins {late_arrival $pin}]] / [llength $pins]}]
}

proc hang_store {pair gate lead} {
  global wire_price macro_clock_tolerance macro_delay_buffers macro_delay_limit macro_clock_trials
  set store [regsub {\.(high|low)\.macro$} [[lindex $pair 0] getName] {}]
  set arrivals [lmap sink [branch_sinks $gate] {late_arrival $sink}]
  set aim [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $lead}]
  set pins [lmap inst $pair {$inst findITerm clk}]
  set drivers [lmap inst $pair {clock_driver $inst}]
  set tap [clock_buffer "${store}_clock_tap"]
  set tap_input [$tap findITerm A]
  set x 0.0
  set y 0.0
  foreach driver $drivers {
    [$driver findITerm A] connect [[$tap findITerm Y] getNet]
    lassign [iterm_location [$driver findITerm A]] dx dy
    set x [expr {$x + $dx / [llength $drivers]}]
    set y [expr {$y + $dy / [llength $drivers]}]
  }

  # Arrival at each candidate net's loads, and the distance to the drivers
  set candidates {}
  foreach net [branch_nets $gate] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set arrival [expr {[tcl::mathop::+ {*}[lmap load $loads {late_arrival $load}]] / [llength $loads]}]
    lassign [iterm_location [output_iterm [net_driver $net]]] nx ny
    lappend candidates [list $net $arrival [expr {abs($nx - $x) + abs($ny - $y)}] $nx $ny]
  }

  # Try the nets in turn, each chosen by the delay that the last try measured
  set offset 50.0
  set tried {}
  for {set trial 0} {$trial < $macro_clock_trials} {incr trial} {
    set choice {}
    foreach candidate $candidates {
      lassign $candidate net arrival distance
      if {[lsearch -exact $tried $net] >= 0} {
        continue
      }
      set cost [expr {abs($arrival + $offset - $aim) + $wire_price * $distance}]
      if {$choice eq {} || $cost < $choice_cost} {
        set choice $candidate
        set choice_cost $cost
      }
    }
    if {$choice eq {}} {
      break
    }
    lassign $choice net arrival distance nx ny
    lappend tried $net
    $tap_input disconnect
    $tap_input connect $net
    place_at $tap $nx $ny
    estimate_parasitics -placement
    set reached [store_arrival $pins]
    set offset [expr {$reached - $arrival}]
    if {$trial == 0 || abs($reached - $aim) < abs($best_reached - $aim)} {
      set best $choice
      set best_reached $reached
    }
    if {abs($reached - $aim) <= $macro_clock_tolerance} {
      break
    }
  }
  lassign $best net arrival distance nx ny
  $tap_input disconnect
  $tap_input connect $net
  place_at $tap $nx $ny
  estimate_parasitics -placement

  # Delay a store that still arrives too early with buffers ahead of its
  # tap, and take back one that overshoots
  set tap_name [get_full_name [iterm_pin $tap_input]]
  set reached [store_arrival $pins]
  set added 0
  while {$reached < $aim - $macro_clock_tolerance && $added < $macro_delay_limit} {
    set cell [expr {$aim - $reached > 2 * $macro_clock_tolerance ? [lindex $macro_delay_buffers 0] : [lindex $macro_delay_buffers end]}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $tap_name] -location [list $nx $ny] \
      -buffer_name "${store}_clock_delay" -net_name "${store}_clock_delay"]
    [$tap_input getNet] setSigType CLOCK
    estimate_parasitics -placement
    set delayed [store_arrival $pins]
    if {abs($delayed - $aim) > abs($reached - $aim)} {
      remove_buffers $buffer
      estimate_parasitics -placement
      break
    }
    set reached $delayed
    incr added
  }
  puts [format "store %s on %s after %d tries: aim %.1f ps, arrival %.1f ps, %d delay buffers" \
    $store [$net getName] [llength $tried] $aim $reached $added]
}

dict for {group pairs} [macro_pairs abutment] {
  set lead [expr {$group eq "loc" ? $reorder_clock_lead : $replay_clock_lead}]
  foreach pair $pairs {
    hang_store $pair [dict get $macro_gate [lindex $pair 0]] $lead
  }
}
detailed_placement

# Time the ports against the tree's mean arrival
estimate_parasitics -placement
read_modes 1
report_figures 6_cts_tree
save_stage 6_cts_tree
