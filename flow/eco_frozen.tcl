# Start cells held in place through an ECO

# Names of the cells of the start layout, read from the ECO's start list
proc start_cells {file} {
  set names [dict create]
  set stream [open $file]
  while {[gets $stream name] >= 0} {
    dict set names $name 1
  }
  close $stream
  return $names
}

proc write_start_cells {file} {
  set stream [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $stream [$inst getName]
  }
  close $stream
}

# Make room for the cells that are new or resized since the snapshot before:
# take out the fillers under and beside each, so that legalization finds
# free sites near it
proc clear_fillers {before window} {
  global filler_masters
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set reach [expr {int($window * $unit)}]
  set fillers {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $filler_masters [[$inst getMaster] getName]] >= 0} {
      lappend fillers $inst
    }
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $filler_masters [[$inst getMaster] getName]] >= 0} {
      continue
    }
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    lappend changed $inst
  }
  set removed {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    set keep {}
    foreach filler $fillers {
      set other [$filler getBBox]
      if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
        lappend removed [$filler getName]
        odb::dbInst_destroy $filler
      } else {
        lappend keep $filler
      }
    }
    set fillers $keep
  }
  return $removed
}

# Legalize with every start cell locked, resized ones too, so that only new
# cells move
proc legalize_new {starts} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $starts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: legalized with [llength $locked] start cells locked"
}

# Take the wires off every net of a new cell or of a cell whose master or
# place changed, route those nets, fill the rows and count what the router's
# checker finds. Returns the counts of changed cells, rerouted nets and
# violations.
proc route_changed {before stage} {
  global pnr_dir droute_end_iteration droute_time_limit filler_masters
  set block [ord::get_db_block]
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $filler_masters [[$inst getMaster] getName]] >= 0} {
      continue
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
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
  puts "eco: $changed new, resized or moved cells, [dict size $touched] nets to route again"
  global_route -end_incremental
  set drc_file $pnr_dir/reports/${stage}_drc.rpt
  detailed_route -output_drc $drc_file -droute_end_iter $droute_end_iteration \
    -droute_time_limit $droute_time_limit -verbose 1
  finish_route
  filler_placement $filler_masters
  global_connect
  check_placement -verbose
  detailed_route -check_only -output_drc $drc_file
  return [list $changed [dict size $touched] [drc_count $drc_file]]
}
