# Shared stage steps

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

proc read_libraries {} {
  global tech_lef platform_dir vt_flavors macro_master wc_corner_tag
  read_lef $tech_lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_master.lef
  foreach flavor $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${wc_corner_tag}_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
  read_liberty $platform_dir/lib/NLDM/$macro_master.lib
}

# Load a saved stage with its constraints
proc open_stage {name} {
  global pnr_dir
  read_libraries
  read_db $pnr_dir/$name.odb
  load_timing
  set_routing
}

# The constraints carry the derates for OCV and for the macros' typical view
proc load_timing {} {
  global sdc_file platform_dir dont_use_cells
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

proc set_routing {} {
  global signal_layers clock_layers route_adjustment
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
}

proc save_stage {name} {
  global pnr_dir
  write_db $pnr_dir/$name.odb
  write_def $pnr_dir/$name.def
  puts "saved $pnr_dir/$name.odb and .def"
}

proc core_box {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [list [expr {[$core xMin] / double($unit)}] [expr {[$core yMin] / double($unit)}] \
    [expr {[$core xMax] / double($unit)}] [expr {[$core yMax] / double($unit)}]]
}

# Edge stretches of the pin groups, in die coordinates
proc edge_spans {} {
  global pin_corner_keepout clock_pin_span
  lassign [core_box] x0 y0 x1 y1
  set mid_x [expr {($x0 + $x1) / 2.0}]
  set mid_y [expr {($y0 + $y1) / 2.0}]
  return [dict create \
    north_span [list [expr {$x0 + ($x1 - $x0) / 4.0}] [expr {$x1 - ($x1 - $x0) / 4.0}]] \
    local_span [list [expr {$x0 + $pin_corner_keepout}] [expr {$mid_x - $clock_pin_span / 2.0}]] \
    clock_span [list [expr {$mid_x - $clock_pin_span / 2.0}] [expr {$mid_x + $clock_pin_span / 2.0}]] \
    south_span [list [expr {$mid_x + $clock_pin_span / 2.0}] [expr {$x1 - $pin_corner_keepout}]] \
    side_link_span [list $mid_y [expr {$y1 - $pin_corner_keepout}]] \
    side_low_span [list [expr {$y0 + $pin_corner_keepout}] $mid_y]]
}

proc macro_insts {} {
  global macro_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
      lappend found $inst
    }
  }
  return $found
}

# Follow a net back through buffers and inverter pairs to the net that drives it
proc net_source {net} {
  set source $net
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] eq {}} {
      break
    }
    set net [$input getNet]
    if {!$inverted} {
      set source $net
    }
  }
  return $source
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne {}} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# A flop fed from a port or from another domain is a synchronizer's first
# stage, and no chain may end on one.
proc is_first_stage {inst flop_domain} {
  set net [net_source [[$inst findITerm D] getNet]]
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[dict exists $flop_domain $driver] && [dict get $flop_domain $driver] ne [dict get $flop_domain $inst]} {
        return 1
      }
    }
  }
  return 0
}

# A lock-up latch of a scan hop. Timing repair may resize it or change its
# threshold, so any latch of the family counts.
proc is_lockup_latch {inst} {
  global lockup_latch
  regexp {^([A-Z]+)x} $lockup_latch -> family
  return [string match "${family}x*" [[$inst getMaster] getName]]
}

# Name a store by the output port that its read data reaches first
proc store_port {macros} {
  set visited [dict create]
  set frontier {}
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne {}} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  for {set level 0} {$level < 24 && [llength $frontier] > 0} {incr level} {
    set hits [dict create]
    set next {}
    foreach net $frontier {
      if {[dict exists $visited $net]} {
        continue
      }
      dict set visited $net 1
      foreach bterm [$net getBTerms] {
        if {[regexp {^(link_[nesw]|loc)_out} [$bterm getName] -> group]} {
          dict incr hits $group
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne {}} {
            lappend next [$out getNet]
          }
        }
      }
    }
    if {[dict size $hits] > 0} {
      return [lindex [lsort -stride 2 -index 1 -integer -decreasing $hits] 0]
    }
    set frontier $next
  }
  return {}
}

# Pair the macros of each store and name the pairs by their port group. Before
# placement the halves share their address and enable nets; once repairs have
# buffered those nets, placed halves are found as the macros that abut.
proc macro_pairs {{by nets}} {
  set stores [dict create]
  if {$by eq "nets"} {
    foreach inst [macro_insts] {
      set key {}
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[regexp {^(ce_in|we_in|addr_in\[\d+\])$} $name] && [$iterm getNet] ne {}} {
          lappend key $name [[net_source [$iterm getNet]] getName]
        }
      }
      dict lappend stores [lsort $key] $inst
    }
  } else {
    set macros [macro_insts]
    foreach inst $macros {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      foreach other $macros {
        lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
        if {abs($x1 - $ox0) < 0.001 && abs($y0 - $oy0) < 0.001} {
          dict set stores $inst [list $inst $other]
        }
      }
    }
  }

  set pairs [dict create]
  dict for {key members} $stores {
    if {[llength $members] % 2 != 0} {
      error "store with [llength $members] macros: [lmap inst $members {$inst getName}]"
    }
    set group [store_port $members]
    if {$group eq {}} {
      error "no output port found behind [lmap inst $members {$inst getName}]"
    }
    for {set i 0} {$i < [llength $members]} {incr i 2} {
      dict lappend pairs $group [lrange $members $i [expr {$i + 1}]]
    }
  }
  foreach group {link_n link_e link_s link_w} {
    if {![dict exists $pairs $group] || [llength [dict get $pairs $group]] != 1} {
      error "expected one replay pair for $group"
    }
  }
  if {![dict exists $pairs loc] || [llength [dict get $pairs loc]] != 2} {
    error "expected two reorder pairs behind the local port"
  }
  return $pairs
}

proc box_um {box} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
    [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# Lay each band along its pin stretch, between the edge and a set-back pair,
# or just inside a pair that stands flush with the edge
proc link_bands {} {
  global band_depth macro_halo
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set spans [edge_spans]
  set bands [dict create]
  dict for {group pair_list} [macro_pairs abutment] {
    if {$group eq "loc"} {
      continue
    }
    set pair [lindex $pair_list 0]
    lassign [box_um [[lindex $pair 0] getBBox]] ax0 ay0 ax1 ay1
    lassign [box_um [[lindex $pair 1] getBBox]] bx0 by0 bx1 by1
    set px0 [expr {min($ax0, $bx0)}]
    set py0 [expr {min($ay0, $by0)}]
    set px1 [expr {max($ax1, $bx1)}]
    set py1 [expr {max($ay1, $by1)}]
    switch $group {
      link_w {
        lassign [dict get $spans side_link_span] low high
        set gap [expr {$px0 - $core_x0}]
        set inner [expr {$gap >= $band_depth / 2.0 ? $core_x0 : $px1 + $macro_halo}]
        set outer [expr {$gap >= $band_depth / 2.0 ? $px0 : $inner + $band_depth}]
        set band [list $inner $low $outer $high]
      }
      link_e {
        lassign [dict get $spans side_link_span] low high
        set gap [expr {$core_x1 - $px1}]
        set outer [expr {$gap >= $band_depth / 2.0 ? $core_x1 : $px0 - $macro_halo}]
        set inner [expr {$gap >= $band_depth / 2.0 ? $px1 : $outer - $band_depth}]
        set band [list $inner $low $outer $high]
      }
      link_n {
        lassign [dict get $spans north_span] low high
        set gap [expr {$core_y1 - $py1}]
        set outer [expr {$gap >= $band_depth / 2.0 ? $core_y1 : $py0 - $macro_halo}]
        set inner [expr {$gap >= $band_depth / 2.0 ? $py1 : $outer - $band_depth}]
        set band [list $low $inner $high $outer]
      }
      link_s {
        lassign [dict get $spans south_span] low high
        set gap [expr {$py0 - $core_y0}]
        set inner [expr {$gap >= $band_depth / 2.0 ? $core_y0 : $py1 + $macro_halo}]
        set outer [expr {$gap >= $band_depth / 2.0 ? $py0 : $inner + $band_depth}]
        set band [list $low $inner $high $outer]
      }
    }
    dict set bands $group $band
  }
  return $bands
}

# Share of a band's free area that cells fill, the macros and halos left out
proc band_density {band} {
  global macro_halo
  lassign $band x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach inst [macro_insts] {
    lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
    set keepout [list [expr {$mx0 - $macro_halo}] [expr {$my0 - $macro_halo}] \
      [expr {$mx1 + $macro_halo}] [expr {$my1 + $macro_halo}]]
    set free [expr {$free - [overlap $keepout $band]}]
  }
  set filled 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set filled [expr {$filled + [overlap [box_um [$inst getBBox]] $band]}]
    }
  }
  return [expr {$filled / $free}]
}

# Gaps under the channel limit between macros, or between a macro and the core edge
proc narrow_channels {} {
  global min_channel
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set boxes [lmap inst [macro_insts] {box_um [$inst getBBox]}]
  set candidates {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend candidates [list $core_x0 $y0 $x0 $y1 [expr {$x0 - $core_x0}]]
    lappend candidates [list $x1 $y0 $core_x1 $y1 [expr {$core_x1 - $x1}]]
    lappend candidates [list $x0 $core_y0 $x1 $y0 [expr {$y0 - $core_y0}]]
    lappend candidates [list $x0 $y1 $x1 $core_y1 [expr {$core_y1 - $y1}]]
    foreach other $boxes {
      lassign $other ox0 oy0 ox1 oy1
      if {$ox0 >= $x1 && $oy0 < $y1 && $oy1 > $y0} {
        lappend candidates [list $x1 [expr {max($y0, $oy0)}] $ox0 [expr {min($y1, $oy1)}] [expr {$ox0 - $x1}]]
      }
      if {$oy0 >= $y1 && $ox0 < $x1 && $ox1 > $x0} {
        lappend candidates [list [expr {max($x0, $ox0)}] $y1 [expr {min($x1, $ox1)}] $oy0 [expr {$oy0 - $y1}]]
      }
    }
  }

  # Keep the gaps that no other macro closes
  set channels {}
  foreach channel $candidates {
    lassign $channel x0 y0 x1 y1 width
    if {$width <= 0.001 || $width >= $min_channel} {
      continue
    }
    set open 1
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $x1 - 0.001 && $bx1 > $x0 + 0.001 && $by0 < $y1 - 0.001 && $by1 > $y0 + 0.001} {
        set open 0
      }
    }
    if {$open} {
      lappend channels $channel
    }
  }
  return $channels
}
