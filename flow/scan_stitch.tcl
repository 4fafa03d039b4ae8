# Scan chain stitching, by location after a rough global placement. The
# chains are ordered again on the clock tree (flow/scan_order.tcl).

source [file join [file dirname [info script]] common.tcl]
open_stage 3_pdn

# Place roughly, to order the chains by location
global_placement -density $place_density -overflow $stitch_overflow

set db [ord::get_db]
set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

proc location_of {inst} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

# Sort the scan flops into their clock domains
set scan_masters [dict values $scan_swap_map]
# List core_clk first, so that its chains take the low scan ports and the hclk chain the last one, as the shift constraints expect
set domains [dict create core_clk {} hclk {}]
set flop_domain [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq {}} {
    error "the clock of [$inst getName] reaches no clock port"
  }
  dict lappend domains $port $inst
  dict set flop_domain $inst $port
}
dict for {port flops} $domains {
  puts "[llength $flops] scan flops on $port"
}

# Share the chains among the domains by flop count
set total 0
dict for {port flops} $domains {
  incr total [llength $flops]
}
set chain_counts [dict create]
set assigned 0
dict for {port flops} $domains {
  set count [expr {max(1, int(double([llength $flops]) * $scan_chain_count / $total))}]
  dict set chain_counts $port $count
  incr assigned $count
}
while {$assigned < $scan_chain_count} {
  set best {}
  dict for {port flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $chain_counts $port]}]
    if {$best eq {} || $length > $best_length} {
      set best $port
      set best_length $length
    }
  }
  dict incr chain_counts $best
  incr assigned
}
if {$assigned > $scan_chain_count} {
  error "$assigned chains needed for [dict size $domains] clock domains, only $scan_chain_count ports"
}

# Order each domain in a serpentine over vertical strips, then cut it into chains
set chains {}
dict for {port flops} $domains {
  set keyed {}
  foreach inst $flops {
    lassign [location_of $inst] x y
    set strip [expr {int(($x - $core_x0) / $scan_strip_width)}]
    set along [expr {$strip % 2 == 0 ? $y : -$y}]
    lappend keyed [list $strip $along $inst]
  }
  set ordered [lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $item 2}]
  set count [dict get $chain_counts $port]
  set base [expr {[llength $ordered] / $count}]
  set extra [expr {[llength $ordered] % $count}]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set length [expr {$base + ($i < $extra ? 1 : 0)}]
    set chain [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    # Move the last flop that is no first stage to the end of the chain
    for {set j [expr {[llength $chain] - 1}]} {$j >= 0} {incr j -1} {
      if {![is_first_stage [lindex $chain $j] $flop_domain]} {
        break
      }
    }
    if {$j < 0} {
      error "chain $i of $port holds only synchronizer first stages"
    }
    if {$j != [llength $chain] - 1} {
      set tail [lindex $chain $j]
      set chain [concat [lreplace $chain $j $j] [list $tail]]
    }
    lappend chains [list $port $chain]
  }
}

# Free the input that a constant drives behind each scan output: a port
# buffer's input if synthesis left one, else the port net itself
proc scan_out_input {bterm} {
  set net [$bterm getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq {}} {
    return [list net $net]
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    set input [$inst findITerm A]
    set tie_net [net_source [$input getNet]]
    set result [list pin $input]
  } elseif {[string match TIE* $master]} {
    set tie_net $net
    set result [list net $net]
  } else {
    error "[$bterm getName] is driven by [$inst getName], not by a constant"
  }
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      error "[$bterm getName] is driven by [[$iterm getInst] getName], not by a constant"
    }
  }
  if {[lindex $result 0] eq "pin"} {
    $input disconnect
  } else {
    $driver disconnect
  }

  # Remove a tie cell that drives nothing any more
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal] && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  return $result
}

# Stitch each chain from its scan input to its scan output
set buffer_master [$db findMaster $scan_buffer]
file mkdir $pnr_dir/reports
set order_file [open $pnr_dir/reports/scan_chains_stitch.txt w]
set index 0
foreach entry $chains {
  lassign $entry port chain
  set in_net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set out_end [scan_out_input [$block findBTerm "$scan_out_port\[$index\]"]]

  set previous $in_net
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq {}} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    }
    set previous [$qn getNet]
  }

  # Drive the scan output, through a new buffer where synthesis left none
  if {[lindex $out_end 0] eq "pin"} {
    [lindex $out_end 1] connect $previous
  } else {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect [lindex $out_end 1]
    set last [[lindex $chain end] getLocation]
    $buffer setLocation [lindex $last 0] [lindex $last 1]
    $buffer setPlacementStatus PLACED
  }

  puts [format "chain %2d on %-8s %5d flops, %s to %s" $index $port [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts $order_file "chain $index $port [llength $chain]"
  foreach inst $chain {
    puts $order_file "  [$inst getName]"
  }
  incr index
}
close $order_file

# Check the chain lengths within each domain
set report [open $pnr_dir/reports/scan_stitch.rpt w]
dict for {port flops} $domains {
  set lengths {}
  foreach entry $chains {
    if {[lindex $entry 0] eq $port} {
      lappend lengths [llength [lindex $entry 1]]
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $longest}]
  puts $report [format "domain %s flops %d chains %d shortest %d longest %d spread_pct %.2f" \
    $port [llength $flops] [llength $lengths] $shortest $longest $spread]
  puts [format "%s: %d chains of %d to %d flops" $port [llength $lengths] $shortest $longest]
  if {$spread > 10.0} {
    error "chain lengths on $port differ by $spread%"
  }
}
close $report

save_stage 4_scan_stitch
