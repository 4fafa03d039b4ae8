# Clock tree, routing and finishing settings

source [file join [file dirname [info script]] common.tcl]

# Modes and corners
set shift_sdc_file $::env(SHIFT_SDC_FILE)
set bc_corner_tag FF
set scene_names {func_slow func_fast shift_slow shift_fast}
set setup_scene func_slow
set hold_scene func_fast

# Clock tree
set core_clock_port core_clk
set unit_gate_master ICGx2_ASAP7_75t_L
set unit_gate_count 7
# The gates stand in one row this far above the core edge, clear of the pin escapes
set unit_gate_height 3.0
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# The tree builder puts a root buffer on every clock net that it builds on,
# also behind each of the 1,006 clock gates that synthesis adds, where it
# drives about 15 registers. BUFx12 does that for 0.9 mW less than BUFx24
# under the workload, and leaves the tree about 20 ps later (run R03).
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30
set port_skew_limit 30

# SRAM clocks
set replay_clock_lead 60
# The reorder banks' write data come straight from the write queue's registers
# and miss hold at the SRAM by a few ps, while their setup keeps over 300 ps.
set reorder_clock_lead 20
set macro_clock_driver BUFx12_ASAP7_75t_L
set macro_clock_tolerance 8
set macro_clock_trials 8
set macro_delay_buffers {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set macro_delay_limit 6
set wire_price 0.2

# Timing repair
set setup_margin 0
# Each stage repairs hold to 10 ps, the hand-off margin, plus what its own
# estimate loses on the way to sign-off: the 95th percentile of the loss over
# the endpoints that the stage left within 10 ps above its margin, rounded up
# (plan, Hold margin). The post-route ECO closes the rest on sign-off's own
# extraction. After the clock tree: 2.7 ps lost.
set hold_margin 13
# The platform bars every cell under 1x drive, the delay cells among them.
# Hold repair alone may use these, since each pads more than the smallest buffer.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# At global route: 1.9 ps lost
set route_hold_margin 12

# Global routing
set congestion_iterations 100

# Detailed routing
set droute_setup_floor -30
set droute_time_limit 7200
set droute_end_iteration 64
set routed_repair_rounds 3
# After detailed routing, on the router's own extraction: 1.2 ps lost
set routed_hold_margin 12

# Post-route ECO
# Flat timing at a parent reads hold inside the block 4 to 6 ps worse than the
# block alone, so the block keeps 10 ps. The repair aims 2 ps further for the
# wires of its own cells, which it can only estimate.
set eco_hold_margin 12
set eco_hold_floor 10
# Hold cells stay off the endpoints that have less setup slack than this at SS
set eco_setup_guard 90
# The stage fails where it costs more setup slack at SS than this
set eco_setup_loss 3

# Finishing
set filler_masters {}
set physical_masters {}
foreach flavor $vt_flavors {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${master}_ASAP7_75t_$flavor
  }
  lappend physical_masters TAPCELL_ASAP7_75t_$flavor
}
lappend physical_masters {*}$filler_masters

proc corner_libraries {tag} {
  global platform_dir vt_flavors macro_master
  set found {}
  foreach flavor $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend found {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_*.lib*]
    }
  }
  lappend found $platform_dir/lib/NLDM/$macro_master.lib
  return $found
}

# Load a saved stage with the slow and fast corners under both modes. The
# constraints are read later, once parasitics exist, because behind the tree
# they measure the mean clock arrival.
proc open_scenes {name} {
  global pnr_dir platform_dir wc_corner_tag bc_corner_tag dont_use_cells hold_cells
  read_libraries
  set slow [corner_libraries $wc_corner_tag]
  set fast [corner_libraries $bc_corner_tag]
  foreach lib [lrange $fast 0 end-1] {
    read_liberty $lib
  }
  read_db $pnr_dir/$name.odb
  set_mode func
  set_mode shift
  define_scene func_slow -mode func -liberty $slow
  define_scene func_fast -mode func -liberty $fast
  define_scene shift_slow -mode shift -liberty $slow
  define_scene shift_fast -mode shift -liberty $fast
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  unset_dont_use $hold_cells
  set_hold_only $hold_cells
  set_routing
}

# Load a saved stage with one corner's libraries under both modes. Sign-off
# times one corner at a time, and with both loaded the fast corner's hold
# read 0.3 ps apart from a session of its own.
proc open_corner {name tag} {
  global pnr_dir platform_dir tech_lef vt_flavors macro_master dont_use_cells hold_cells scene_names
  read_lef $tech_lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_master.lef
  set libraries [corner_libraries $tag]
  foreach lib $libraries {
    read_liberty $lib
  }
  read_db $pnr_dir/$name.odb
  set_mode func
  set_mode shift
  define_scene func_$tag -mode func -liberty $libraries
  define_scene shift_$tag -mode shift -liberty $libraries
  set scene_names [list func_$tag shift_$tag]
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  unset_dont_use $hold_cells
  set_hold_only $hold_cells
  set_routing
}

# Read both modes' constraints; with a tree, the port budgets follow its mean arrival
proc read_modes {tree_built} {
  global sdc_file shift_sdc_file
  set ::clock_tree_built $tree_built
  read_sdc -mode func $sdc_file
  read_sdc -mode shift $shift_sdc_file
  if {$tree_built} {
    foreach mode {func shift} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# Sum the overflow of the congested gcells in a congestion report
proc congestion_overflow {file} {
  set overflow 0
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> excess]} {
      incr overflow $excess
    }
  }
  close $stream
  return $overflow
}

# Count the markers in a report of the router's checker
proc drc_count {file} {
  if {![file exists $file]} {
    error "no report of the router's checker in $file"
  }
  set count 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $stream
  return $count
}

proc scene_slack {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

proc scene_tns {scene side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
}

proc is_physical {master} {
  global physical_masters
  return [expr {[lsearch -exact $physical_masters $master] >= 0}]
}

# Count the cells and their area, without macros, taps and fillers
proc cell_figures {} {
  global hold_cells
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  set hold 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical [$master getName]]} {
      continue
    }
    incr cells
    if {[lsearch -exact $hold_cells [$master getName]] >= 0 || [string match hold* [$inst getName]]} {
      incr hold
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
  }
  return [list $cells $area [expr {100.0 * $slvt / $cells}] $hold]
}

# Write a stage's figures, one per line, and print them
proc report_figures {stage {extra {}}} {
  global pnr_dir scene_names
  set lines {}
  foreach scene $scene_names {
    lappend lines [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $scene \
      [scene_slack $scene max] [scene_tns $scene max] [scene_slack $scene min] [scene_tns $scene min]]
  }
  lassign [cell_figures] cells area slvt_pct hold
  lassign [core_box] x0 y0 x1 y1
  set macro_area 0.0
  foreach inst [macro_insts] {
    lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
    set macro_area [expr {$macro_area + ($mx1 - $mx0) * ($my1 - $my0)}]
  }
  set utilization [expr {100.0 * ($area + $macro_area) / (($x1 - $x0) * ($y1 - $y0))}]
  lappend lines [format "cells %d cell_area_um2 %.1f utilization_pct %.1f slvt_pct %.1f hold_cells %d" $cells $area $utilization $slvt_pct $hold]
  dict for {key value} $extra {
    lappend lines "$key $value"
  }
  file mkdir $pnr_dir/reports
  set stream [open $pnr_dir/reports/$stage.rpt w]
  foreach line $lines {
    puts $stream $line
    puts "$stage: $line"
  }
  close $stream
}

# Print the worst paths of each scene
proc report_paths {stage} {
  global pnr_dir scene_names
  set file $pnr_dir/reports/${stage}_paths.rpt
  file delete $file
  foreach scene $scene_names {
    report_checks -scenes $scene -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
    report_checks -scenes $scene -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/reports/${stage}_drv.rpt
}

# The unit clock gates: library gates that the clock port reaches through buffers alone
proc unit_gates {} {
  global unit_gate_master unit_gate_count core_clock_port
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $core_clock_port] getNet]
  set gates {}
  foreach cell [get_cells -filter "ref_name == $unit_gate_master"] {
    set inst [$block findInst [get_full_name $cell]]
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne {} && $net ne $port_net} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq {} || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq $port_net} {
      lappend gates $inst
    }
  }
  if {[llength $gates] != $unit_gate_count} {
    error "found [llength $gates] unit clock gates on $core_clock_port, expected $unit_gate_count"
  }
  return $gates
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Nets of a gate's branch: its output and the nets of the buffers below it,
# down to the registers and the fine clock gates
proc branch_nets {gate} {
  set nets {}
  set frontier [list [[output_iterm $gate] getNet]]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
        continue
      }
      set out [output_iterm $inst]
      if {$out ne {} && [$out getNet] ne {}} {
        lappend frontier [$out getNet]
      }
    }
  }
  return $nets
}

# Clock pins of the registers behind a gate, through buffers and fine gates
proc branch_sinks {gate} {
  set sinks {}
  set frontier [list [[output_iterm $gate] getNet]]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKBUF|ICG)} $master]} {
        set out [output_iterm $inst]
        if {$out ne {} && [$out getNet] ne {}} {
          lappend frontier [$out getNet]
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Late rising arrival at the slow corner
proc late_arrival {iterm} {
  return [get_property [iterm_pin $iterm] arrival_max_rise]
}

proc iterm_location {iterm} {
  lassign [box_um [[$iterm getInst] getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Each cell's master and place, for an ECO to find what it changed
proc eco_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# Legalize the new and resized cells alone, take the wires off every net of a
# new, resized or moved cell, and route those nets. Returns the counts of
# changed cells, rerouted nets and the router checker's violations.
proc eco_route {before stage} {
  global pnr_dir droute_end_iteration droute_time_limit filler_masters
  set block [ord::get_db_block]

  # Legalize only the new and resized cells
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  # Take the wires off every net of a new, resized or moved cell
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $changed new or resized cells, [dict size $touched] nets to route again"

  # Route the touched nets
  global_route -end_incremental
  set drc_file $pnr_dir/reports/${stage}_drc.rpt
  detailed_route -output_drc $drc_file -droute_end_iter $droute_end_iteration \
    -droute_time_limit $droute_time_limit -verbose 1
  finish_route

  # Fill the rows and count what the router's checker finds
  filler_placement $filler_masters
  global_connect
  check_placement -verbose
  detailed_route -check_only -output_drc $drc_file
  return [list $changed [dict size $touched] [drc_count $drc_file]]
}

# Write an ECO session's counts, and stop on a violation of the router's checker
proc eco_finish {stage counts antennas started} {
  global pnr_dir
  lassign $counts changed rerouted violations
  set stream [open $pnr_dir/reports/${stage}_changes.rpt w]
  foreach {key value} [list drc_violations $violations antenna_violations $antennas new_cells $changed \
      rerouted_nets $rerouted seconds [expr {[clock seconds] - $started}]] {
    puts $stream "$key $value"
    puts "eco: $key $value"
  }
  close $stream
  if {$violations > 0} {
    save_stage ${stage}_failed
    error "the router's checker finds $violations violations after $stage"
  }
  save_stage $stage
}
