# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
open_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq {}} {
  error "port $scan_enable_port has no net"
}

proc master_area {master} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($unit * $unit)}]
}

# Refuse registers that have no scan version
set swap_list {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $scan_swap_map $name]} {
    lappend swap_list $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
    error "[$inst getName] is a $name, which has no scan version in the swap map"
  }
}

# Swap each flop for its scan version under the same name
set added_area 0.0
set inverted 0
foreach inst $swap_list {
  set old_master [$inst getMaster]
  set new_master [$db findMaster [dict get $scan_swap_map [$old_master getName]]]
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne {}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $new_master $name]
  foreach pin {CLK D} {
    if {[dict exists $nets $pin]} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # A flop with a true output becomes a scan flop with an inverter behind it
  if {[dict exists $nets QN]} {
    [$scan_flop findITerm QN] connect [dict get $nets QN]
  } elseif {[dict exists $nets Q]} {
    set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] ${name}_q_inv]
    set qn_net [odb::dbNet_create $block ${name}_qn]
    [$scan_flop findITerm QN] connect $qn_net
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect [dict get $nets Q]
    set added_area [expr {$added_area + [master_area [$inverter getMaster]]}]
    incr inverted
  }
  if {$status ne "NONE"} {
    $scan_flop setLocation [lindex $location 0] [lindex $location 1]
    $scan_flop setPlacementStatus $status
  }
  set added_area [expr {$added_area + [master_area $new_master] - [master_area $old_master]}]
}
puts [format "swapped %d flops for scan flops, %d with an inverter, +%.1f um2" [llength $swap_list] $inverted $added_area]

# Tie every clock gate's test enable to scan_en
set gates 0
set retied 0
set old_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq {} || [net_source $net] ne $scan_enable} {
    if {$net ne {}} {
      dict set old_nets $net 1
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr retied
  }
}
puts "$gates clock gates, $retied retied to $scan_enable_port"

# Remove the tie cells that held those test enables low and now drive nothing
set removed 0
dict for {net unused} $old_nets {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        incr removed
      }
    }
    odb::dbNet_destroy $net
  }
}
puts "$removed tie cells removed"

# Report the utilization that the floorplan was sized for
lassign [core_box] x0 y0 x1 y1
set area 0.0
foreach inst [$block getInsts] {
  set area [expr {$area + [master_area [$inst getMaster]]}]
}
set utilization [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
puts [format "utilization with scan flops %.2f%%" $utilization]
set report [open $pnr_dir/reports/scan_swap.rpt w]
puts $report "scan_flops [llength $swap_list]"
puts $report "inverters $inverted"
puts $report [format "added_area_um2 %.2f" $added_area]
puts $report "clock_gates $gates"
puts $report "clock_gates_retied $retied"
puts $report "tie_cells_removed $removed"
puts $report [format "utilization_pct %.2f" $utilization]
close $report

save_stage 2_scan_swap
