# Clock tree report

set report_scenes {func_slow func_fast}

# Midway between the early and late rising arrival of a clock at a pin
proc scene_arrival {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

proc statistics {values} {
  if {[llength $values] == 0} {
    return [list 0 0.0 0.0 0.0]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $high $mean]
}

# The timer does not take the SRAM models for macros, so they are known by their LEF
proc is_register {cell} {
  return [expr {![[[sta::sta_to_db_inst $cell] getMaster] isBlock] && ![get_property $cell is_clock_gate]}]
}

# Registers that a port reaches, or that reach a port, through logic alone
proc port_registers {ports direction} {
  if {$direction eq "in"} {
    set cells [get_fanout -from $ports -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $ports -startpoints_only -only_cells]
  }
  set names {}
  foreach cell $cells {
    if {[get_property $cell is_sequential] && [is_register $cell]} {
      lappend names [string map {\\ {}} [get_full_name $cell]]
    }
  }
  return $names
}

# Buffers in a row ahead of a macro pin
proc buffers_ahead {iterm} {
  set count 0
  set net [$iterm getNet]
  while {$net ne {}} {
    set driver [net_driver $net]
    if {$driver eq {} || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    incr count
    set net [[$driver findITerm A] getNet]
  }
  return $count
}

proc report_clock_tree {file} {
  global report_scenes port_skew_limit
  set stream [open $file w]
  puts "clock report: $file"

  # Sort the registers of each clock into the unit gates' branches
  set branch_of [dict create]
  set macro_branch [dict create]
  foreach gate [unit_gates] {
    regsub {^u_gate_} [regsub {\.gate$} [$gate getName] {}] {} branch
    foreach iterm [branch_sinks $gate] {
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      if {[[$inst getMaster] isBlock]} {
        dict set macro_branch $name $branch
      } else {
        dict set branch_of $name $branch
      }
    }
  }

  set arrivals [dict create]
  set clock_of [dict create]
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[is_register [get_cells -of_objects $pin]]} {
        lappend pins $pin
      }
    }
    foreach scene $report_scenes {
      set values {}
      set groups [dict create]
      foreach pin $pins {
        set time [scene_arrival $pin $scene $clock]
        if {$time eq {}} {
          continue
        }
        set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
        dict set arrivals $scene $name $time
        dict set clock_of $name $clock
        lappend values $time
        set group [expr {[dict exists $branch_of $name] ? [dict get $branch_of $name] : "ungated"}]
        dict lappend groups "$clock $group" $time
      }
      lassign [statistics $values] count low high mean
      dict set arrivals $scene mean_$clock $mean
      puts $stream [format "clock %-8s %-9s registers %5d insertion_mean_ps %6.1f min_ps %6.1f max_ps %6.1f skew_ps %5.1f" \
        $clock $scene $count $mean $low $high [expr {$high - $low}]]
      foreach key [lsort [dict keys $groups]] {
        lassign [statistics [dict get $groups $key]] count low high branch_mean
        puts $stream [format "branch %-16s %-9s registers %5d insertion_mean_ps %6.1f min_ps %6.1f max_ps %6.1f skew_ps %5.1f from_clock_mean_ps %+6.1f" \
          [join $key /] $scene $count $branch_mean $low $high [expr {$high - $low}] [expr {$branch_mean - $mean}]]
        dict set arrivals $scene branch_[lindex $key 1] $branch_mean
      }
    }
  }

  # Each SRAM's clock against the mean of its branch
  foreach inst [macro_insts] {
    set name [$inst getName]
    set pin [get_pins $name/clk]
    set branch [expr {[dict exists $macro_branch $name] ? [dict get $macro_branch $name] : "none"}]
    foreach scene $report_scenes {
      set time [scene_arrival $pin $scene core_clk]
      if {$time eq {} || $branch eq "none"} {
        puts $stream [format "sram %-36s %-9s branch %-8s not clocked from a unit gate" $name $scene $branch]
        continue
      }
      puts $stream [format "sram %-36s %-9s branch %-8s arrival_ps %6.1f lead_ps %+6.1f" \
        $name $scene $branch $time [expr {[dict get $arrivals $scene branch_$branch] - $time}]]
    }
  }

  # Port registers against their clock's mean
  set data_inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(core_clk|hclk|core_rst_n|hresetn|scan_en|scan_in)} [get_name $port]]} {
      lappend data_inputs $port
    }
  }
  set data_outputs [get_ports -filter "direction == output" {link_* loc_* ahb_*}]
  set port_sets [dict create \
    func [lsort -unique [concat [port_registers $data_inputs in] [port_registers $data_outputs out]]] \
    scan [lsort -unique [concat [port_registers [get_ports scan_in*] in] [port_registers [get_ports scan_out*] out]]]]
  dict for {kind names} $port_sets {
    foreach scene $report_scenes {
      set worst 0.0
      set worst_name {}
      set over 0
      set count 0
      foreach name $names {
        if {![dict exists $arrivals $scene $name]} {
          continue
        }
        set clock [dict get $clock_of $name]
        set offset [expr {[dict get $arrivals $scene $name] - [dict get $arrivals $scene mean_$clock]}]
        incr count
        if {abs($offset) > $port_skew_limit} {
          incr over
        }
        if {abs($offset) > abs($worst)} {
          set worst $offset
          set worst_name $name
        }
      }
      puts $stream [format "port_registers %-4s %-9s registers %5d worst_from_mean_ps %+6.1f over_%d_ps %d %s" \
        $kind $scene $count $worst $port_skew_limit $over $worst_name]
    }
  }

  # Buffers ahead of the SRAM pins, where hold repair puts its cells
  set total 0
  set padded 0
  foreach inst [macro_insts] {
    set buffers 0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq {}} {
        continue
      }
      set count [buffers_ahead $iterm]
      if {$count > 0} {
        incr pins
        incr buffers $count
      }
    }
    incr total $buffers
    incr padded $pins
    puts $stream [format "sram_buffers %-36s pins %3d buffers %4d" [$inst getName] $pins $buffers]
  }
  puts $stream "sram_buffers total pins $padded buffers $total"

  # The timer's own skew, which counts the clock gates as sinks
  with_output_to_variable text {report_clock_skew -setup -digits 1}
  puts $stream $text
  with_output_to_variable text {report_clock_skew -hold -digits 1}
  puts $stream $text
  close $stream
}

# Delay from the scan_en port to the scan enables of the flops and the test
# enables of the clock gates, the longest against setup at the slow corner and
# the shortest against hold at the fast one, both in the shift mode
proc report_scan_enable {file} {
  global scan_enable_port
  set stream [open $file w]
  puts "scan enable report: $file"
  set port [get_ports $scan_enable_port]

  # Sort the pins into flops and clock gates
  set kinds [dict create flop {} gate {}]
  foreach pin [get_pins */SE] {
    set kind [expr {[get_property [get_cells -of_objects $pin] is_clock_gate] ? "gate" : "flop"}]
    dict lappend kinds $kind $pin
  }

  # Count the buffers and inverters of the tree and its levels
  set cells 0
  set levels 0
  set frontier [list [list [[[ord::get_db_block] findBTerm $scan_enable_port] getNet] 0]]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier item]
    lassign $item net level
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      incr cells
      set levels [expr {max($levels, $level + 1)}]
      set out [output_iterm $inst]
      if {$out ne {} && [$out getNet] ne {}} {
        lappend frontier [list [$out getNet] [expr {$level + 1}]]
      }
    }
  }
  puts $stream [format "scan_enable tree cells %d levels %d flop_pins %d gate_pins %d" $cells $levels \
    [llength [dict get $kinds flop]] [llength [dict get $kinds gate]]]

  # Delay of each pin's worst rising and falling path, taken from the port
  foreach {scene side check} {shift_slow max setup shift_fast min hold} {
    dict for {kind pins} $kinds {
      set ends [find_timing_paths -from $port -to $pins -path_delay $side -scenes $scene \
        -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 2]
      set timed [dict create]
      set pick {}
      set worst {}
      foreach end $ends {
        set points [get_property $end points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set slack [get_property $end slack]
        dict set timed [get_full_name [get_property $end endpoint]] 1
        if {$pick eq {} || ($side eq "max" ? $delay > [lindex $pick 0] : $delay < [lindex $pick 0])} {
          set pick [list $delay $slack [get_full_name [get_property $end endpoint]]]
        }
        if {$worst eq {} || $slack < $worst} {
          set worst $slack
        }
      }
      if {$pick eq {}} {
        puts $stream [format "scan_enable %-4s %-10s %-5s pins %5d timed 0" $kind $scene $check [llength $pins]]
        continue
      }
      lassign $pick delay slack name
      puts $stream [format "scan_enable %-4s %-10s %-5s pins %5d timed %5d %s_ps %7.1f slack_ps %7.1f worst_slack_ps %7.1f %s" \
        $kind $scene $check [llength $pins] [dict size $timed] [expr {$side eq "max" ? "longest" : "shortest"}] \
        $delay $slack $worst $name]
    }
  }

  # The worst path of each check
  close $stream
  report_checks -from $port -scenes shift_slow -path_delay max -fields {slew cap fanout} -digits 1 >> $file
  report_checks -from $port -scenes shift_fast -path_delay min -fields {slew cap fanout} -digits 1 >> $file
}
