# Hold cell census

source [file join [file dirname [info script]] backend.tcl]
read_libraries
read_db $pnr_dir/9_final.odb
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set report_file $::env(HOLD_CENSUS_REPORT)

# List the endpoint classes in the order that decides a sink pin's class
set class_keys {sram port scan data other}
set class_titles [dict create sram "SRAM pins" port "port registers" scan "scan inputs" \
  data "functional data" other "other"]

# A class named in HOLD_CENSUS_DROP leaves its pins unclassified, which the
# consistency check must catch. It exists to show that check failing.
set dropped_classes {}
if {[info exists ::env(HOLD_CENSUS_DROP)]} {
  set dropped_classes $::env(HOLD_CENSUS_DROP)
}
foreach key $dropped_classes {
  if {$key ni $class_keys} {
    error "HOLD_CENSUS_DROP names $key, not one of $class_keys"
  }
}
if {[llength $dropped_classes] > 0} {
  puts "hold census: classes left out of the classifier: $dropped_classes"
}

proc is_hold_cell {inst} {
  global hold_cells
  return [expr {[lsearch -exact $hold_cells [[$inst getMaster] getName]] >= 0 || [string match hold* [$inst getName]]}]
}

proc value_of {table key fallback} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return $fallback
}

proc cell_area {inst} {
  global unit
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($unit * $unit)}]
}

# Collect the hold cells
set holds {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    lappend holds $inst
  }
}
puts "hold census: [llength $holds] hold cells"

# Find the flops and the port registers
set flops [dict create]
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock] && ![get_property $cell is_clock_gate]} {
    dict set flops $inst 1
  }
}

# Clock, reset and scan enable ports reach every register, so they are left out
set from_ports {}
foreach port [all_inputs] {
  if {![regexp {^(core_clk|hclk|core_rst_n|hresetn|scan_en)$} [get_name $port]]} {
    lappend from_ports $port
  }
}
set port_flops [dict create]
foreach cell [concat [get_fanout -from $from_ports -endpoints_only -only_cells] \
                [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {[dict exists $flops $inst]} {
    dict set port_flops $inst 1
  }
}
puts "hold census: [dict size $flops] flops, [dict size $port_flops] of them port registers"

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return {}
}

proc first_component {name} {
  if {[regexp {^([^./]+)[./]} $name -> head]} {
    return $head
  }
  return {}
}

# Flattened logic carries no hierarchy in its name (_074380_), so it takes
# the units of the registers, SRAMs and ports that it reaches through logic
proc logic_units {inst} {
  global flops
  set units {}
  set seen [dict create]
  set frontier [list $inst]
  while {[llength $frontier] > 0 && [dict size $seen] < 2000} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    set net [output_net $current]
    if {$net eq {}} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend units top
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $current || [$iterm isOutputSignal]} {
        continue
      }
      set head [first_component [$load getName]]
      if {[dict exists $flops $load] || [[$load getMaster] isBlock] || $head ne {}} {
        lappend units [expr {$head eq {} ? "top" : $head}]
      } else {
        lappend frontier $load
      }
    }
  }
  if {[llength $units] == 0} {
    return top
  }
  return [lsort -unique $units]
}

# Class, units and label of one sink pin
proc classify {iterm} {
  global flops port_flops macro_master dropped_classes
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  set units [first_component [$inst getName]]
  if {$units eq {}} {
    set units [expr {[dict exists $flops $inst] ? "top" : [logic_units $inst]}]
  }
  set label [regsub {_ASAP7_75t_[A-Z]+$} $master {}]/$pin
  if {$master eq $macro_master} {
    set class sram
    set label "$macro_master pin"
  } elseif {[dict exists $flops $inst] && $pin in {D SI} && [dict exists $port_flops $inst]} {
    set class port
    set label "port register $pin"
  } elseif {[dict exists $flops $inst] && $pin eq "SI"} {
    set class scan
  } elseif {[is_lockup_latch $inst] && $pin eq "D"} {
    # A lock-up latch on a scan hop counts with the scan input behind it
    set class scan
    set label "lock-up latch D"
  } elseif {[dict exists $flops $inst] && $pin eq "D"} {
    set class data
  } else {
    set class other
    if {[string match ICG* $master] && $pin eq "ENA"} {
      set label "clock-gate enable"
    } elseif {[string match ICG* $master]} {
      set label "clock-gate $pin"
    } elseif {[dict exists $flops $inst]} {
      set label "flop $pin"
    } else {
      set label "logic input $label"
    }
  }
  if {$class in $dropped_classes} {
    set class {}
  }
  return [list $class $units $label]
}

# Follow each hold cell forward through hold cells and buffers to its sink pins
set census [dict create]
set roots 0
set longest 0
foreach inst $holds {
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver eq {} || ![is_hold_cell $driver]} {
    incr roots
  }
  set sinks {}
  set seen [dict create]
  set frontier [list [list $inst 1]]
  while {[llength $frontier] > 0} {
    lassign [lindex $frontier 0] current depth
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    set longest [expr {max($longest, $depth)}]
    set net [output_net $current]
    if {$net eq {}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [list other top "output port"]
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $current || [$iterm isOutputSignal]} {
        continue
      }
      if {[is_hold_cell $load]} {
        lappend frontier [list $load [expr {$depth + 1}]]
      } elseif {[regexp {^BUF} [[$load getMaster] getName]]} {
        lappend frontier [list $load $depth]
      } else {
        lappend sinks [classify $iterm]
      }
    }
  }
  if {[llength $sinks] == 0} {
    error "hold cell [$inst getName] reaches no sink pin"
  }
  dict set census $inst $sinks
}
puts "hold census: followed [llength $holds] hold cells to their sinks"

# Count each hold cell once under every class, unit and pair it reaches
set by_class [dict create]
set by_unit [dict create]
set by_pair [dict create]
set by_label [dict create]
set label_units [dict create]
set sink_pins [dict create]
set class_shared 0
set unit_shared 0
set unclassified {}
set port_pins [dict create]
dict for {inst sinks} $census {
  set classes {}
  set units {}
  set pairs {}
  set labels {}
  foreach sink $sinks {
    lassign $sink class sink_units label
    if {$class eq {}} {
      continue
    }
    dict incr sink_pins $class
    lappend classes $class
    foreach name $sink_units {
      lappend units $name
      lappend pairs [list $class $name]
    }
    if {$class eq "other"} {
      lappend labels $label
      foreach name $sink_units {
        dict lappend label_units $label $name
      }
    }
    if {$class eq "port"} {
      dict set port_pins [lindex $label end] $inst 1
    }
  }
  if {[llength $classes] == 0} {
    lappend unclassified $inst
    continue
  }
  foreach class [lsort -unique $classes] {
    dict incr by_class $class
  }
  foreach name [lsort -unique $units] {
    dict incr by_unit $name
  }
  foreach pair [lsort -unique $pairs] {
    dict incr by_pair $pair
  }
  foreach label [lsort -unique $labels] {
    dict incr by_label $label
  }
  if {[llength [lsort -unique $classes]] > 1} {
    incr class_shared
  }
  if {[llength [lsort -unique $units]] > 1} {
    incr unit_shared
  }
}

# Sum the totals beside the flow's own count
lassign [cell_figures] all_cells all_area slvt_pct flow_hold
set hold_area 0.0
set masters [dict create]
set master_area [dict create]
foreach inst $holds {
  set master [[$inst getMaster] getName]
  dict incr masters $master
  set area [cell_area $inst]
  set hold_area [expr {$hold_area + $area}]
  dict set master_area $master [expr {[value_of $master_area $master 0.0] + $area}]
}
set hold_count [llength $holds]

# Lock-up latches on the scan hops, counted apart from the hold cells
set lockups 0
set lockup_area 0.0
foreach inst [$block getInsts] {
  if {[is_lockup_latch $inst]} {
    incr lockups
    set lockup_area [expr {$lockup_area + [cell_area $inst]}]
  }
}

# Write the report lines
set lines {}
lappend lines "Hold cell census of $pnr_dir/9_final.odb ([$block getName])"
lappend lines ""
lappend lines "Hold cells are instances of [join [lrange $hold_cells 0 1] {, }],"
lappend lines "[join [lrange $hold_cells 2 end] {, }], or instances named hold*."
lappend lines "Each hold cell is followed forward through further hold cells and through"
lappend lines "non-inverting buffers (BUF*) to the pins that it finally drives (its sinks)."
lappend lines "A hold cell is counted once under every class and unit that its sinks reach."
lappend lines "A sink pin takes the first class below that fits it."
lappend lines "  SRAM pins        any pin of a $macro_master instance"
lappend lines "  port registers   D or SI pin of a port register, a flop that an input port reaches"
lappend lines "                   through logic alone, or that reaches an output port through logic"
lappend lines "                   alone (get_fanout -endpoints_only, get_fanin -startpoints_only)."
lappend lines "                   The clock, reset and scan enable ports (core_clk, hclk, core_rst_n,"
lappend lines "                   hresetn, scan_en) are left out, scan_in and scan_out are kept."
lappend lines "  scan inputs      SI pin of any other scan flop, or D pin of a lock-up latch"
lappend lines "                   on a scan hop ($lockup_latch, or a resized one)"
lappend lines "  functional data  D pin of any other flop"
lappend lines "  other            clock-gate enables, logic inputs and any other pin, named below"
lappend lines "The unit is the first component of the sink instance's name. Flattened logic"
lappend lines "(_N_) takes the units of the registers and SRAMs that it reaches through logic."
lappend lines ""

lappend lines "Totals"
lappend lines [format "  %-40s %10d" "hold cells" $hold_count]
lappend lines [format "  %-40s %10d" "chains (first cell behind no hold cell)" $roots]
lappend lines [format "  %-40s %10d" "longest chain, cells" $longest]
lappend lines [format "  %-40s %10.2f" "hold cell area, um2" $hold_area]
lappend lines [format "  %-40s %10d" "lock-up latches on scan hops" $lockups]
lappend lines [format "  %-40s %10.2f" "lock-up latch area, um2" $lockup_area]
lappend lines [format "  %-40s %10d" "all cells (no macros, taps, fillers)" $all_cells]
lappend lines [format "  %-40s %10.2f" "all cell area, um2" $all_area]
lappend lines [format "  %-40s %10.2f" "share of all cells, %" [expr {100.0 * $hold_count / $all_cells}]]
lappend lines [format "  %-40s %10.2f" "share of cell area, %" [expr {100.0 * $hold_area / $all_area}]]
lappend lines [format "  %-40s %10d" "flops" [dict size $flops]]
lappend lines [format "  %-40s %10d" "port registers among them" [dict size $port_flops]]
lappend lines ""

lappend lines "By master"
lappend lines [format "  %-22s %8s %10s" master cells area_um2]
foreach master [lsort [dict keys $masters]] {
  lappend lines [format "  %-22s %8d %10.2f" $master [dict get $masters $master] [dict get $master_area $master]]
}
lappend lines [format "  %-22s %8d %10.2f" total $hold_count $hold_area]
lappend lines ""

lappend lines "By endpoint class"
lappend lines [format "  %-18s %10s %10s" class hold_cells sink_pins]
set class_sum 0
foreach class $class_keys {
  set count [value_of $by_class $class 0]
  incr class_sum $count
  lappend lines [format "  %-18s %10d %10d" [dict get $class_titles $class] $count [value_of $sink_pins $class 0]]
}
lappend lines [format "  %-18s %10d" "sum of classes" $class_sum]
lappend lines [format "  %-18s %10d" "in several classes" $class_shared]
foreach pin {D SI} {
  lappend lines [format "  port registers through %-2s pins: %d hold cells" $pin [dict size [value_of $port_pins $pin {}]]]
}
lappend lines ""

lappend lines "Other sinks"
lappend lines [format "  %-36s %10s  %s" sink hold_cells units]
foreach label [lsort [dict keys $by_label]] {
  lappend lines [format "  %-36s %10d  %s" $label [dict get $by_label $label] [lsort -unique [dict get $label_units $label]]]
}
lappend lines ""

set unit_names [lsort [dict keys $by_unit]]
lappend lines "By unit"
lappend lines [format "  %-14s %10s" unit hold_cells]
set unit_sum 0
foreach name $unit_names {
  incr unit_sum [dict get $by_unit $name]
  lappend lines [format "  %-14s %10d" $name [dict get $by_unit $name]]
}
lappend lines [format "  %-14s %10d" "sum of units" $unit_sum]
lappend lines [format "  %-14s %10d" "in several" $unit_shared]
lappend lines ""

lappend lines "Class by unit (hold cells)"
set header [format "  %-14s" unit]
foreach class $class_keys {
  append header [format " %8s" $class]
}
lappend lines $header
set pair_sum 0
foreach name $unit_names {
  set row [format "  %-14s" $name]
  foreach class $class_keys {
    set count [value_of $by_pair [list $class $name] 0]
    incr pair_sum $count
    append row [format " %8d" $count]
  }
  lappend lines $row
}
lappend lines ""
foreach line $lines {
  puts $line
}

# Check that the classes cover every hold cell and that the sums agree
set problems {}
if {[llength $unclassified] > 0} {
  lappend problems "[llength $unclassified] hold cells in no class, such as [[lindex $unclassified 0] getName]"
}
if {[dict size $census] != $hold_count} {
  lappend problems "[dict size $census] hold cells followed of $hold_count"
}
if {$hold_count != $flow_hold} {
  lappend problems "$hold_count hold cells found, the flow counts $flow_hold"
}
set classified [expr {$hold_count - [llength $unclassified]}]
set class_extra 0
set unit_extra 0
set loose_pins 0
dict for {inst sinks} $census {
  foreach sink $sinks {
    if {[lindex $sink 0] eq {}} {
      incr loose_pins
    }
  }
  set classes [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
  set classes [lsearch -all -inline -not -exact $classes {}]
  set units [lsort -unique [concat {*}[lmap sink $sinks {expr {[lindex $sink 0] eq {} ? {} : [lindex $sink 1]}}]]]
  incr class_extra [expr {max(0, [llength $classes] - 1)}]
  incr unit_extra [expr {max(0, [llength $units] - 1)}]
}
if {$loose_pins > 0} {
  lappend problems "$loose_pins sink pins in no class"
}
if {$class_sum != $classified + $class_extra} {
  lappend problems "class counts sum to $class_sum, expected $classified cells plus $class_extra repeats"
}
if {$unit_sum != $classified + $unit_extra} {
  lappend problems "unit counts sum to $unit_sum, expected $classified cells plus $unit_extra repeats"
}
if {$pair_sum < $class_sum || $pair_sum < $unit_sum} {
  lappend problems "class by unit table sums to $pair_sum, under the class or unit sum"
}
set check [format "check: %d hold cells, %d in a class, classes sum to %d = %d + %d repeats, units sum to %d = %d + %d repeats" \
  $hold_count $classified $class_sum $classified $class_extra $unit_sum $classified $unit_extra]
if {[llength $problems] > 0} {
  puts "$check: FAIL"
  error "hold census is inconsistent: [join $problems {; }]"
}
lappend lines "$check: ok"
puts "$check: ok"

file mkdir [file dirname $report_file]
set stream [open $report_file w]
foreach line $lines {
  puts $stream $line
}
close $stream
puts "hold census: wrote $report_file"
