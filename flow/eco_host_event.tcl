# Functional ECO: host discard event and counter clear order

source [file join [file dirname [info script]] backend.tcl]
set started [clock seconds]
read_libraries
read_db $::env(ECO_START)
set_routing
source $::env(ECO_NETS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set eco_prefix eco_host_event

# Index the scan flops by register name
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set registers [string map {\\ {}} [lindex [split [$inst getName] {$}] 0]] $inst
  }
}
set start_names [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}
puts "eco: [dict size $registers] scan flops, [dict size $start_names] cells at the start"

# Follow the changes for incremental routing
set before [eco_snapshot]
global_route -start_incremental

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "no register $name in the start layout"
  }
  return [dict get $registers $name]
}

proc found_net {key} {
  global eco_net block
  if {![dict exists $eco_net $key]} {
    error "the net finder gave no net for $key"
  }
  set value [dict get $eco_net $key]
  if {[llength $value] == 1} {
    set name $value
  } elseif {[lindex $value 0] eq "NET"} {
    set name [lindex $value 1]
  } else {
    error "$key is not one net: $value"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name for $key"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc qn {inst} {
  return [pin_net $inst QN]
}

# New nets and cells, with their connections
set new_cells {}
set net_count 0

proc new_net {name} {
  global block eco_prefix
  set net [odb::dbNet_create $block ${eco_prefix}_net_$name]
  if {$net eq "NULL"} {
    error "net ${eco_prefix}_net_$name exists already"
  }
  return $net
}

proc new_cell {master name connections {instance_name {}}} {
  global block db new_cells eco_prefix
  set library_cell [$db findMaster $master]
  if {$library_cell eq "NULL"} {
    error "no cell $master"
  }
  if {$instance_name eq {}} {
    set instance_name ${eco_prefix}_$name
  }
  set inst [odb::dbInst_create $block $library_cell $instance_name]
  if {$inst eq "NULL"} {
    error "cell $instance_name exists already"
  }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    $iterm connect $net
  }
  lappend new_cells $inst
  return $inst
}

# Put a new gate in front of a register's D pin; the old D net goes to old_pin
proc splice_d {flop master name old_pin connections} {
  set iterm [$flop findITerm D]
  set old [$iterm getNet]
  set net [new_net ${name}_d]
  $iterm disconnect
  $iterm connect $net
  lappend connections $old_pin $old Y $net
  return [new_cell $master $name $connections]
}

# Counters: bit 0 takes the event of the clearing cycle. One gate beside the
# command registers makes the clear with the reset released for every unit,
# so that the command registers drive one new load each.
set gate_lvt _ASAP7_75t_L
set clear_net [new_net clear_ok]
new_cell NOR3x2$gate_lvt clear_ok [list A [found_net not_cmd_valid,u_regs.u_core] \
  B [found_net not_clear_counters,u_regs.u_core] C [found_net not_core_rst_n,u_regs.u_core] Y $clear_net]
set clear_ok [dict create]
foreach unit {u_link_n u_link_e u_link_s u_link_w u_local} {
  dict set clear_ok $unit $clear_net
}

set counters {}
foreach unit {u_link_n u_link_e u_link_s u_link_w} {
  foreach counter {crc_error_count nack_count replay_count} {
    lappend counters $unit $counter
  }
}
lappend counters u_local host_errors
# The event of a counter as one net: a found net, or a new gate over the
# found nets where the event has none of its own
set event_gates {AND2 {AND2x2 A B} NOR2 {NOR2x1 A B} NAND2 {NAND2x1 A B} OR2 {OR2x2 A B}
  AO21 {AO21x1 A1 A2 B} OA21 {OA21x2 A1 A2 B} OR3 {OR3x1 A B C} AND3 {AND3x1 A B C}}
set event_nets [dict create]

proc event_signal {unit counter} {
  global eco_net block event_gates event_nets gate_lvt
  if {[dict exists $event_nets $unit.$counter]} {
    return [dict get $event_nets $unit.$counter]
  }
  set event [dict get $eco_net event,$unit.$counter]
  set kind [lindex $event 0]
  set nets {}
  foreach name [lrange $event 1 end] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name for the event of $unit.$counter"
    }
    lappend nets $net
  }
  if {$kind eq "NET"} {
    set result [lindex $nets 0]
  } elseif {[dict exists $event_gates $kind]} {
    set pins [lassign [dict get $event_gates $kind] master]
    set tag [string map {u_ {} . _} $unit]_${counter}_event
    set result [new_net $tag]
    set connections {}
    foreach pin $pins net $nets {
      lappend connections $pin $net
    }
    lappend connections Y $result
    new_cell $master$gate_lvt $tag $connections
  } else {
    error "no gate for an event of kind $kind ($unit.$counter)"
  }
  dict set event_nets $unit.$counter $result
  return $result
}

foreach {unit counter} $counters {
  set tag [string map {u_ {} . _} $unit]_$counter
  set flop [register $unit.$counter\[0\]]
  set event [dict get $eco_net event,$unit.$counter]
  set kind [lindex $event 0]
  if {$kind eq "OR2" && $unit ne "u_local"} {
    # One AO221 takes both halves of the event
    set first [$block findNet [lindex $event 1]]
    set second [$block findNet [lindex $event 2]]
    if {$first eq "NULL" || $second eq "NULL"} {
      error "the event nets of $unit.$counter are missing"
    }
    splice_d $flop AO221x2$gate_lvt $tag C [list A1 [dict get $clear_ok $unit] A2 $first \
      B1 [dict get $clear_ok $unit] B2 $second]
  } else {
    splice_d $flop AO21x2$gate_lvt $tag B [list A1 [dict get $clear_ok $unit] A2 [event_signal $unit $counter]]
  }
  puts "eco: $unit.$counter\[0\] counts the event of the clearing cycle ($kind)"
}

# New scan flops, named as synthesis names them in the patched netlist
proc new_flop {name clock_net} {
  global gate_lvt
  set inst [new_cell SDFHx1$gate_lvt {} [list CLK $clock_net] $name]
  return $inst
}

# Clock leaf nets of a register group: the nets that reach its flops' clock pins
proc clock_of {register_name} {
  return [pin_net [register $register_name] CLK]
}

# The local port's own clock: the leaf net of its unit gate that serves
# the flop nearest to the discard counter
proc local_clock {} {
  set anchor [register u_local.reset_recent]
  return [pin_net $anchor CLK]
}

# Local port: sticky discard event
set host_error [event_signal u_local host_errors]
set event_flop [new_flop {u_local.event_host_error$_SDFF_PP0_} [local_clock]]
set event_qn [new_net local_event_qn]
[$event_flop findITerm QN] connect $event_qn
set clear_both [new_net local_clear_events]
new_cell NOR2x1$gate_lvt local_clear_events [list A [found_net not_cmd_valid,u_local] \
  B [found_net not_clear_events,u_local] Y $clear_both]
set keep [new_net local_event_keep]
new_cell NOR2x1$gate_lvt local_event_keep [list A $event_qn B $clear_both Y $keep]
set raise_n [new_net local_event_next_n]
new_cell NOR2x1$gate_lvt local_event_next_n [list A $host_error B $keep Y $raise_n]
set event_d [new_net local_event_d]
new_cell NOR2x1$gate_lvt local_event_d [list A [found_net not_core_rst_n,u_local] B $raise_n Y $event_d]
[$event_flop findITerm D] connect $event_d

# Register block, core side: the event level
set level_flop [new_flop {u_regs.u_core.event_levels\[4\]$_SDFF_PP0_} [clock_of u_regs.u_core.event_levels\[3\]]]
set level_qn [new_net level_qn]
[$level_flop findITerm QN] connect $level_qn
set level_d [new_net level_d]
new_cell NOR2x1$gate_lvt level_d [list A [found_net not_core_rst_n,u_regs.u_core] B $event_qn Y $level_d]
[$level_flop findITerm D] connect $level_d

# Register block, hclk side: the synchronizer bit
set stage1 [new_flop {u_regs.u_ahb.u_events_sync.stage1\[4\]$_DFF_P_} [clock_of u_regs.u_ahb.u_events_sync.stage1\[3\]]]
set stage1_qn [new_net sync1_qn]
[$stage1 findITerm QN] connect $stage1_qn
set stage1_d [new_net sync1_d]
new_cell INVx1$gate_lvt sync1_d [list A $level_qn Y $stage1_d]
[$stage1 findITerm D] connect $stage1_d
set stage2 [new_flop {u_regs.u_ahb.u_events_sync.stage2\[4\]$_DFF_P_} [clock_of u_regs.u_ahb.u_events_sync.stage2\[3\]]]
set stage2_qn [new_net sync2_qn]
[$stage2 findITerm QN] connect $stage2_qn
set stage2_d [new_net sync2_d]
new_cell INVx1$gate_lvt sync2_d [list A $stage1_qn Y $stage2_d]
[$stage2 findITerm D] connect $stage2_d

# Register block, hclk side: the enable bit, behind the clock gate of the other four
set reset_n [found_net hresetn,u_regs.u_ahb]
set hwdata4 [found_net hwdata4,u_regs.u_ahb]
set enable_flop [new_flop {u_regs.u_ahb.reg_irq_enable\[4\]$_DFFE_PP_} [clock_of u_regs.u_ahb.reg_irq_enable\[3\]]]
set enable_qn [new_net enable_qn]
[$enable_flop findITerm QN] connect $enable_qn
set enable_d [new_net enable_d]
new_cell AND2x2$gate_lvt enable_d [list A $reset_n B $hwdata4 Y $enable_d]
[$enable_flop findITerm D] connect $enable_d

# Interrupt term
set not_reset [found_net not_hresetn,u_regs.u_ahb]
set irq_term [new_net irq_term]
new_cell NOR3x1$gate_lvt irq_term [list A $not_reset B $stage2_qn C $enable_qn Y $irq_term]
splice_d [register u_regs.u_ahb.ahb_irq] OR2x2$gate_lvt irq A [list B $irq_term]

# Read data: the word selects from the read word
set word {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend word [found_net read_word$bit,u_regs.u_ahb]
}
set upper_zero [new_net word_upper_zero]
new_cell NOR3x1$gate_lvt word_upper_zero [list A [lindex $word 5] B [lindex $word 4] C [lindex $word 3] Y $upper_zero]
set lower_zero [new_net word_lower_zero]
new_cell NOR3x1$gate_lvt word_lower_zero [list A [lindex $word 2] B [lindex $word 1] C [lindex $word 0] Y $lower_zero]
set id_term [new_net id_term]
new_cell AND3x1$gate_lvt id_term [list A $upper_zero B $lower_zero C $reset_n Y $id_term]
splice_d [register u_regs.u_ahb.ahb_hrdata\[1\]] OR2x2$gate_lvt id_bit1 A [list B $id_term]

set word_4_7 [new_net word_4_7]
new_cell AND2x2$gate_lvt word_4_7 [list A $upper_zero B [lindex $word 2] Y $word_4_7]
set word0_n [new_net word0_n]
new_cell INVx1$gate_lvt word0_n [list A [lindex $word 0] Y $word0_n]
set word1_n [new_net word1_n]
new_cell INVx1$gate_lvt word1_n [list A [lindex $word 1] Y $word1_n]
set select_enable [new_net select_irq_enable]
new_cell AND3x1$gate_lvt select_irq_enable [list A $word_4_7 B [lindex $word 0] C $word1_n Y $select_enable]
set select_events [new_net select_events]
new_cell AND3x1$gate_lvt select_events [list A $word_4_7 B [lindex $word 1] C $word0_n Y $select_events]

# IRQ_ENABLE[4] as read: the written value while its write completes
set enable_write [found_net enable_write,u_regs.u_ahb]
set enable_kept [new_net enable_kept]
new_cell NOR2x1$gate_lvt enable_kept [list A $enable_write B $enable_qn Y $enable_kept]
set enable_read [new_net enable_read]
new_cell AO21x1$gate_lvt enable_read [list A1 $enable_write A2 $hwdata4 B $enable_kept Y $enable_read]
set events4 [new_net events4]
new_cell INVx1$gate_lvt events4 [list A $stage2_qn Y $events4]
set bit4 [new_net read_bit4]
new_cell AO22x1$gate_lvt read_bit4 [list A1 $select_enable A2 $enable_read B1 $select_events B2 $events4 Y $bit4]
set bit4_term [new_net read_bit4_term]
new_cell AND2x2$gate_lvt read_bit4_term [list A $bit4 B $reset_n Y $bit4_term]
splice_d [register u_regs.u_ahb.ahb_hrdata\[4\]] OR2x2$gate_lvt read_bit4_or A [list B $bit4_term]

puts "eco: [llength $new_cells] new cells"

# Place each new cell at the center of the cells it connects to. Wide nets
# (resets, scan enables) and clocks don't pull. A gate in front of a D pin
# may so stand away from its register, which it drives at 2x.
proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [$iterm getMTerm] eq "NULL"} {
        continue
      }
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      set others [$net getITerms]
      if {[llength $others] > 12} {
        continue
      }
      foreach other $others {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[lsearch -exact $new_cells $cell] >= 0 && ![dict exists $placed [$cell getName]]} {
          continue
        }
        lassign [cell_center $cell] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "no place found for [$inst getName]"
  }
}

# Scan: each new flop goes into the chain of its domain that passes nearest
# to it, the core_clk flops each into a different one of the shorter chains.
# A flop joins between two neighbours of a chain, never at its end.
proc read_chains {file} {
  set chains {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index domain count]} {
      lappend chains [dict create index $index domain $domain flops {}]
    } elseif {[string trim $line] ne {}} {
      set chain [lindex $chains end]
      dict lappend chain flops [string trim $line]
      lset chains end $chain
    }
  }
  close $stream
  return $chains
}

proc distance {a b} {
  lassign [cell_center $a] ax ay
  lassign [cell_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set chains [read_chains $::env(ECO_CHAINS)]
set used_chains {}
set joins {}
foreach {flop domain} [list $event_flop core_clk $level_flop core_clk $stage1 hclk $stage2 hclk $enable_flop hclk] {
  set shortest 1000000000
  foreach chain $chains {
    if {[dict get $chain domain] eq $domain} {
      set shortest [expr {min($shortest, [llength [dict get $chain flops]])}]
    }
  }
  set best {}
  set best_cost 1e30
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set flops [dict get $chain flops]
    if {[dict get $chain domain] ne $domain} {
      continue
    }
    if {$domain eq "core_clk" && ([llength $flops] > $shortest || [dict get $chain index] in $used_chains)} {
      continue
    }
    for {set position 1} {$position < [llength $flops]} {incr position} {
      set a [$block findInst [lindex $flops [expr {$position - 1}]]]
      set b [$block findInst [lindex $flops $position]]
      if {$a eq "NULL" || $b eq "NULL"} {
        error "chain [dict get $chain index] names a missing flop near position $position"
      }
      set cost [expr {[distance $a $flop] + [distance $flop $b] - [distance $a $b]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $index $position $a $b]
      }
    }
  }
  if {$best eq {}} {
    error "no chain of $domain for [$flop getName]"
  }
  lassign $best index position a b
  set chain [lindex $chains $index]
  lappend used_chains [dict get $chain index]

  # Rewire the hop: the scan input of b now comes through the new flop
  set si [$b findITerm SI]
  set hop [$si getNet]
  $si disconnect
  $si connect [qn $flop]
  [$flop findITerm SI] connect $hop
  [$flop findITerm SE] connect [pin_net $b SE]
  dict set chain flops [linsert [dict get $chain flops] $position [$flop getName]]
  lset chains $index $chain
  lappend joins [format "%s chain %d after %s, %.1f um more hop" [$flop getName] [dict get $chain index] \
    [$a getName] [expr {$best_cost / double($dbu)}]]
}
foreach line $joins {
  puts "eco: $line"
}

# Write the chain report of the ECO layout
file mkdir $pnr_dir/reports
set stream [open $pnr_dir/reports/scan_chains.txt w]
foreach chain $chains {
  puts $stream "chain [dict get $chain index] [dict get $chain domain] [llength [dict get $chain flops]]"
  foreach name [dict get $chain flops] {
    puts $stream "  $name"
  }
}
close $stream

# Supplies of the new cells
global_connect

# Write the start list, then legalize the new cells among the locked start cells
source [file join [file dirname [info script]] eco_frozen.tcl]
file mkdir $pnr_dir/eco
set start_file $pnr_dir/eco/start_cells.txt
set stream [open $start_file w]
foreach name [dict keys $start_names] {
  puts $stream $name
}
close $stream
set starts [start_cells $start_file]
set removed [clear_fillers $before 0.3]
puts "eco: [llength $removed] fillers taken out for the new cells"
legalize_new $starts
check_placement -verbose

# Route the nets of the new cells and of the rewired pins
set counts [route_changed $before 8_droute]
set antennas [check_antennas -report_file $pnr_dir/reports/8_droute_antennas.rpt]
set stream [open $pnr_dir/reports/eco_host_event_changes.rpt w]
foreach {key value} [list new_cells [llength $new_cells] fillers_removed [llength $removed] \
    rerouted_nets [lindex $counts 1] drc_violations [lindex $counts 2] antenna_violations $antennas \
    seconds [expr {[clock seconds] - $started}]] {
  puts $stream "$key $value"
  puts "eco: $key $value"
}
close $stream
if {[lindex $counts 2] > 0} {
  save_stage 8_droute_failed
  error "the router's checker finds [lindex $counts 2] violations after the functional ECO"
}
save_stage 8_droute
