# Floorplan and scan check

source [file join [file dirname [info script]] .. flow common.tcl]

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

# Read the technology and one layout
proc read_layout {def_file} {
  global tech_lef platform_dir vt_flavors macro_master
  read_lef $tech_lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_master.lef
  read_def $def_file
  puts "checking $def_file"
}

proc area_um2 {master} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($unit * $unit)}]
}

# Check the starting utilization on the design before taps and repairs
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "start"} {
  read_layout $::env(CHECK_DEF)
  lassign [core_box] x0 y0 x1 y1
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set area [expr {$area + [area_um2 [$inst getMaster]]}]
  }
  set utilization [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]
  if {abs($utilization - $start_utilization) > 0.01} {
    fail [format "starting utilization %.2f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
  } else {
    pass [format "starting utilization %.2f%%" [expr {100 * $utilization}]]
  }
  if {$failures > 0} {
    exit 1
  }
  exit 0
}

read_layout $::env(CHECK_DEF)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($unit)}]
set die_y1 [expr {[$die yMax] / double($unit)}]
set mid_x [expr {$die_x1 / 2.0}]
set mid_y [expr {$die_y1 / 2.0}]

# On a routed layout (CHECK_STAGE=scan) only the scan rules apply: the floorplan
# rules hold at placement, and later stages add cells to halos and bands.
set scan_only [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "scan"}]
if {!$scan_only} {
  # Outline
  set stream [open $::env(CHECK_DEF)]
  set points 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^DIEAREA (.*);} $line -> text]} {
      set points [regexp -all {\(} $text]
      break
    }
  }
  close $stream
  if {$points != 2} {
    fail "die outline has $points points, not a rectangle"
  }
  set aspect [expr {max($core_x1 - $core_x0, $core_y1 - $core_y0) / min($core_x1 - $core_x0, $core_y1 - $core_y0)}]
  if {$aspect > $aspect_limit} {
    fail [format "core aspect ratio %.3f over %.2f" $aspect $aspect_limit]
  } else {
    pass [format "core %.2f x %.2f um, aspect ratio %.3f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect]
  }

  # Macro orientation and placement
  set macros [macro_insts]
  if {[llength $macros] != 12} {
    fail "[llength $macros] macros of $macro_master, not 12"
  }
  set boxes {}
  foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY R180 MX}} {
      fail "macro [$inst getName] has orientation $orient, not N, FN, S or FS"
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
      fail "macro [$inst getName] lies outside the core"
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  foreach a $boxes inst_a $macros {
    foreach b $boxes inst_b $macros {
      if {$inst_a ne $inst_b && [overlap $a $b] > 0.0001} {
        fail "macros [$inst_a getName] and [$inst_b getName] overlap"
      }
    }
  }

  # Pairs back to back, pins facing out, near their edges
  if {[catch {macro_pairs abutment} pairs]} {
    fail "the macros do not stand as back-to-back pairs of one store: $pairs"
    set pairs {}
  }
  dict for {group pair_list} $pairs {
    foreach pair $pair_list {
      lassign $pair first second
      lassign [box_um [$first getBBox]] ax0 ay0 ax1 ay1
      lassign [box_um [$second getBBox]] bx0 by0 bx1 by1
      if {$ax0 > $bx0} {
        lassign [list $first $second] second first
        lassign [list $ax0 $ay0 $ax1 $ay1 $bx0 $by0 $bx1 $by1] bx0 by0 bx1 by1 ax0 ay0 ax1 ay1
      }
      if {abs($ax1 - $bx0) > 0.001 || abs($ay0 - $by0) > 0.001} {
        fail "[$first getName] and [$second getName] are not back to back"
      }
      if {[$first getOrient] ni {R0 MX} || [$second getOrient] ni {MY R180}} {
        fail "[$first getName] and [$second getName] do not face their pins outward"
      }
    }
  }
  set edge_gap [dict create]
  dict for {group pair_list} $pairs {
    set pair [lindex $pair_list 0]
    lassign [box_um [[lindex $pair 0] getBBox]] ax0 ay0 ax1 ay1
    lassign [box_um [[lindex $pair 1] getBBox]] bx0 by0 bx1 by1
    set box [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
    lassign $box px0 py0 px1 py1
    switch $group {
      link_n { set gap [expr {$core_y1 - $py1}]; set inside [expr {$py0 > $mid_y}] }
      link_s { set gap [expr {$py0 - $core_y0}]; set inside [expr {$px0 > $mid_x}] }
      link_w { set gap [expr {$px0 - $core_x0}]; set inside [expr {$py0 > $mid_y}] }
      link_e { set gap [expr {$core_x1 - $px1}]; set inside [expr {$py0 > $mid_y}] }
      loc    { set gap [expr {$py0 - $core_y0}]; set inside [expr {$px1 < $mid_x}] }
    }
    if {!$inside} {
      fail "the $group store lies outside its half of the core"
    }
    if {$group eq "loc" || $replay_arrangement eq "setback"} {
      set target [expr {$group eq "loc" ? $reorder_setback : $replay_setback}]
      if {abs($gap - $target) > 2.5} {
        fail [format "the %s store stands %.2f um from its edge, not about %.0f um" $group $gap $target]
      }
    } elseif {$gap > 0.5} {
      fail [format "the %s pair stands %.2f um from its edge, not flush" $group $gap]
    }
    dict set edge_gap $group $gap
  }
  if {[dict size $pairs] > 0} {
    pass "[dict size $pairs] stores placed as pairs by their edges"
  }

  # Halos free of cells
  set halo_faults 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [box_um [$inst getBBox]]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set keepout [list [expr {$x0 - $macro_halo + 0.001}] [expr {$y0 - $macro_halo + 0.001}] \
        [expr {$x1 + $macro_halo - 0.001}] [expr {$y1 + $macro_halo - 0.001}]]
      if {[overlap $cell $keepout] > 0} {
        if {$halo_faults < 5} {
          fail "cell [$inst getName] lies in a macro halo"
        }
        incr halo_faults
      }
    }
  }
  if {$halo_faults == 0} {
    pass "macro halos of $macro_halo um hold no cell"
  }

  # Narrow channels under soft blockages
  set blockages [lmap blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      continue
    }
    box_um [$blockage getBBox]
  }]
  foreach channel [narrow_channels] {
    lassign $channel x0 y0 x1 y1 width
    set covered 0
    foreach blocked $blockages {
      lassign $blocked bx0 by0 bx1 by1
      if {$bx0 <= $x0 + 0.01 && $by0 <= $y0 + 0.01 && $bx1 >= $x1 - 0.01 && $by1 >= $y1 - 0.01} {
        set covered 1
      }
    }
    if {!$covered} {
      fail [format "channel %.2f um wide at %.1f %.1f has no soft blockage" $width $x0 $y0]
    }
  }
  pass "[llength [narrow_channels]] channels under $min_channel um, [llength $blockages] soft blockages"

  # Link band depth and density
  if {[catch {link_bands} bands]} {
    fail "no link bands, since the replay pairs are not in place"
    set bands {}
  }
  dict for {group band} $bands {
    lassign $band x0 y0 x1 y1
    set depth [expr {$group in {link_w link_e} ? $x1 - $x0 : $y1 - $y0}]
    set density [band_density $band]
    if {$depth < 0.9 * $band_depth} {
      fail [format "band %s is %.1f um deep, under %.0f um" $group $depth $band_depth]
    }
    if {$density > $band_density_limit} {
      fail [format "band %s at %.1f%% density, over %.0f%%" $group [expr {100 * $density}] [expr {100 * $band_density_limit}]]
    } else {
      pass [format "band %s %.1f um deep at %.1f%% density" $group $depth [expr {100 * $density}]]
    }
  }

  # Pin edges and layers
  set side_layers [expr {$replay_arrangement eq "flush" ? {M6} : $pin_hor_layers}]
  set spans [dict create]
  set pin_faults 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      fail "port $name has [llength $pins] pins"
      incr pin_faults
      continue
    }
    set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$pin_box getTechLayer] getName]
    lassign [box_um $pin_box] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$x0 <= 0.001} {
      set edge left
    } elseif {$x1 >= $die_x1 - 0.001} {
      set edge right
    } elseif {$y0 <= 0.001} {
      set edge bottom
    } elseif {$y1 >= $die_y1 - 0.001} {
      set edge top
    } else {
      set edge inside
    }
    switch -regexp -matchvar match -- $name {
      {^link_n_}              { set want top;    set group link_n; set ok [expr {$layer in $pin_ver_layers}] }
      {^link_s_}              { set want bottom; set group link_s; set ok [expr {$layer in $pin_ver_layers && $x > $mid_x}] }
      {^link_e_}              { set want right;  set group link_e; set ok [expr {$layer in $side_layers && $y > $mid_y}] }
      {^link_w_}              { set want left;   set group link_w; set ok [expr {$layer in $side_layers && $y > $mid_y}] }
      {^loc_}                 { set want bottom; set group local;  set ok [expr {$layer in $pin_ver_layers && $x < $mid_x}] }
      {^core_(clk|rst_n)$}    { set want bottom; set group clock;  set ok [expr {$layer in $pin_ver_layers}] }
      {^(ahb_|hclk$|hresetn$)} { set want right; set group fabric; set ok [expr {$layer in $pin_hor_layers && $y < $mid_y}] }
      {^scan_}                { set want left;   set group scan;   set ok [expr {$layer in $pin_hor_layers && $y < $mid_y}] }
      default                 { set want none;   set group other;  set ok 0 }
    }
    if {$edge ne $want || !$ok} {
      if {$pin_faults < 10} {
        fail [format "port %s on the %s edge at %.1f %.1f on %s, wanted on the %s edge in its half and layers" \
          $name $edge $x $y $layer $want]
      }
      incr pin_faults
    }
    set position [expr {$want in {top bottom} ? $x : $y}]
    if {[dict exists $spans $group]} {
      lassign [dict get $spans $group] low high
      dict set spans $group [list [expr {min($low, $position)}] [expr {max($high, $position)}]]
    } else {
      dict set spans $group [list $position $position]
    }
  }
  if {[dict exists $spans clock] && [dict exists $spans local] && [dict exists $spans link_s]} {
    if {[lindex [dict get $spans clock] 0] < [lindex [dict get $spans local] 1] ||
        [lindex [dict get $spans clock] 1] > [lindex [dict get $spans link_s] 0]} {
      fail "core_clk and core_rst_n do not stand between the local port and the south link"
    }
  }
  if {$pin_faults == 0} {
    pass "[llength [$block getBTerms]] ports on their edges and layers"
  } else {
    fail "$pin_faults ports off their edges or layers"
  }

  # Routing layers
  set top_layer [lindex [split $signal_layers -] 1]
  if {$top_layer ne $top_signal_layer || $top_signal_layer ne "M7"} {
    fail "signal routing reaches $top_layer, not M7"
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      fail "signal net [$net getName] has special wiring"
    }
  }
  pass "signals on $signal_layers, supplies alone on the special nets"
}

# Follow a scan path from a net through buffers, inverters and lock-up latches to the scan inputs it reaches
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[is_lockup_latch $inst] && $pin eq "D"} {
        lappend nets [[$inst findITerm Q] getNet]
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

# Scan flops, enables and clock gates
set scan_masters [dict values $scan_swap_map]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_swap_map $master]} {
    fail "flop [$inst getName] was not swapped for a scan flop"
  } elseif {$master in $scan_masters} {
    dict set scan_flops $inst 0
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq {} || [net_source $enable] ne $scan_enable} {
      fail "scan enable of [$inst getName] is not on $scan_enable_port"
    }
  } elseif {[string match ICG* $master]} {
    set test_enable [[$inst findITerm SE] getNet]
    if {$test_enable eq {} || [net_source $test_enable] ne $scan_enable} {
      fail "test enable of clock gate [$inst getName] is not on $scan_enable_port"
    }
  }
}

# The clock domain of each scan flop, for the synchronizer rule
set flop_domain [dict create]
dict for {inst stitched} $scan_flops {
  dict set flop_domain $inst [clock_port [$inst findITerm CLK]]
}

proc center_um {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Trace each chain from its scan input to its scan output
set lengths [dict create]
set hop_wire 0.0
set hop_count 0
set bad_ends 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set in_port "$scan_in_port\[$index\]"
  set out_port "$scan_out_port\[$index\]"
  set net [[$block findBTerm $in_port] getNet]
  set domain {}
  set length 0
  set previous {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      fail "chain $index branches to [llength $loads] scan inputs"
      break
    }
    set inst [lindex $loads 0]
    if {![dict exists $scan_flops $inst] || [dict get $scan_flops $inst]} {
      fail "chain $index reaches [$inst getName] a second time or outside the scan flops"
      break
    }
    dict set scan_flops $inst 1
    set clock [dict get $flop_domain $inst]
    if {$domain eq {}} {
      set domain $clock
    } elseif {$clock ne $domain} {
      fail "chain $index mixes $domain and $clock at [$inst getName]"
    }
    if {$previous ne {}} {
      lassign [center_um $previous] px py
      lassign [center_um $inst] cx cy
      set hop_wire [expr {$hop_wire + abs($px - $cx) + abs($py - $cy)}]
      incr hop_count
    }
    set previous $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$length == 0 || ![reaches_port $net $out_port]} {
    fail "chain $index does not run from $in_port to $out_port"
  } elseif {[is_first_stage $previous $flop_domain]} {
    fail "chain $index ends on [$previous getName], a synchronizer's first stage"
    incr bad_ends
  }
  dict lappend lengths $domain $length
}
set unchained 0
dict for {inst stitched} $scan_flops {
  if {!$stitched} {
    incr unchained
  }
}
if {$unchained > 0} {
  fail "$unchained scan flops lie in no chain"
}
dict for {domain list} $lengths {
  set shortest [tcl::mathfunc::min {*}$list]
  set longest [tcl::mathfunc::max {*}$list]
  if {$longest - $shortest > 1} {
    fail "chains on $domain run from $shortest to $longest flops, more than one flop apart"
  } else {
    pass "[llength $list] chains on $domain of $shortest to $longest flops"
  }
}
if {$bad_ends == 0} {
  pass "no chain ends on a synchronizer's first stage"
}

# Each chain keeps to its own region, so hops stay short: the mean distance
# between a flop and the next, centre to centre
if {$hop_count > 0} {
  set mean_hop [expr {$hop_wire / $hop_count}]
  if {$mean_hop > $scan_hop_limit} {
    fail [format "scan hops average %.1f um, over %.1f um" $mean_hop $scan_hop_limit]
  } else {
    pass [format "scan hops average %.1f um (limit %.1f um, %d hops)" $mean_hop $scan_hop_limit $hop_count]
  }
}

if {$failures > 0} {
  puts "$failures floorplan or scan checks failed"
  exit 1
}
puts "floorplan and scan checks passed"
exit 0
