# Scan hop census: hold timing, clock skew and wire length of every hop of
# every chain at the fast corner, in shift mode, with parasitics estimated
# from the placement, or read from HOPS_SPEF. A hop runs from one flop's QN, through any buffers,
# hold cells and lock-up latch, to the next flop's SI. The chains are traced
# in the netlist and compared with the chain report.

source [file join [file dirname [info script]] backend.tcl]
set stage $::env(HOPS_STAGE)
set report_base $::env(HOPS_REPORT)
set chain_report $::env(HOPS_CHAINS)
open_corner $stage $bc_corner_tag
# A routed stage is read with its extracted parasitics where they are given
if {[info exists ::env(HOPS_SPEF)] && $::env(HOPS_SPEF) ne {}} {
  read_spef $::env(HOPS_SPEF)
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
read_modes 1
set scene shift_$bc_corner_tag
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_swap_map]

proc is_scan_flop {inst} {
  global scan_masters
  return [expr {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0}]
}

# The scan loads of a net: SI pins of scan flops, and lock-up latches and
# buffers on the way, which are followed
proc hop_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [is_scan_flop $inst]} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [is_lockup_latch $inst]} {
        lappend found [list latch $inst]
        lappend nets [[$inst findITerm Q] getNet]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
  }
  return $found
}

# The clock gate above a clock net, or the port
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
      return none
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return deep
}

proc inst_center {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Read the chain report
set listed [dict create]
set stream [open $chain_report]
set current {}
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
    set current $index
    dict set listed $index {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend listed $current $name
  } elseif {[regexp {^    latch (\S+)$} $line]} {
    continue
  } elseif {[string trim $line] ne {}} {
    error "$chain_report: unparsed line: $line"
  }
}
close $stream

# Trace the chains and collect the hops
set hops {}
set mismatches 0
set latches 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set previous {}
  set traced {}
  set latch {}
  while {1} {
    set loads [hop_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set found_latches [lsearch -all -inline -index 0 $loads latch]
    if {[llength $flops] == 0} {
      break
    }
    if {[llength $flops] > 1 || [llength $found_latches] > 1} {
      error "chain $index branches after [llength $traced] flops"
    }
    set inst [lindex $flops 0 1]
    set latch [expr {[llength $found_latches] ? [lindex $found_latches 0 1] : {}}]
    if {$latch ne {}} {
      incr latches
    }
    if {$previous ne {}} {
      lappend hops [list $index [llength $traced] $previous $inst $latch]
    }
    lappend traced [$inst getName]
    set previous $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$traced ne [dict get $listed $index]} {
    puts "chain $index: the netlist order differs from the chain report"
    incr mismatches
  }
}
if {$mismatches > 0} {
  error "$mismatches chains differ from $chain_report"
}
puts "[llength $hops] hops and $latches lock-up latches in $scan_chain_count chains"

# Time every hop's checks: the SI pin, and the latch's D pin where there is one
set check_pins {}
foreach hop $hops {
  lassign $hop index position launch capture latch
  lappend check_pins [get_pins "[$capture getName]/SI"]
  if {$latch ne {}} {
    lappend check_pins [get_pins "[$latch getName]/D"]
  }
}
set ends [find_timing_paths -to $check_pins -path_delay min -scenes $scene \
  -group_path_count [expr {[llength $check_pins] + 10}] -endpoint_path_count 1 -unique_paths_to_endpoint]
set end_of [dict create]
foreach path_end $ends {
  dict set end_of [get_full_name [$path_end pin]] $path_end
}

proc end_figures {path_end launch_pin} {
  set slack [sta::time_sta_ui [$path_end slack]]
  set capture_clock [sta::time_sta_ui [$path_end target_clk_arrival]]
  set crpr [sta::time_sta_ui [$path_end check_crpr]]
  # Pin properties come in the user unit already
  set launch_clock [get_property $launch_pin arrival_min_rise]
  # Skew as the check sees it: late capture less early launch, less the
  # common path's credit. Positive skew costs hold.
  set skew [expr {$capture_clock + $crpr - $launch_clock}]
  return [list $slack $skew]
}

set rows {}
set missing 0
foreach hop $hops {
  lassign $hop index position launch capture latch
  set launch_pin [get_pins "[$launch getName]/CLK"]
  set si [get_full_name [get_pins "[$capture getName]/SI"]]
  if {![dict exists $end_of $si]} {
    incr missing
    continue
  }
  lassign [end_figures [dict get $end_of $si] $launch_pin] slack skew
  set latch_slack NA
  if {$latch ne {}} {
    set d [get_full_name [get_pins "[$latch getName]/D"]]
    if {![dict exists $end_of $d]} {
      incr missing
      continue
    }
    lassign [end_figures [dict get $end_of $d] $launch_pin] latch_slack latch_skew
    # The hop's hold is the latch's; the latch to SI check has half a period
    set worst $latch_slack
    set hop_skew $latch_skew
  } else {
    set worst $slack
    set hop_skew $skew
  }
  lassign [inst_center $launch] lx ly
  lassign [inst_center $capture] cx cy
  set wire [expr {abs($lx - $cx) + abs($ly - $cy)}]
  set launch_net [[$launch findITerm CLK] getNet]
  set capture_net [[$capture findITerm CLK] getNet]
  if {$launch_net eq $capture_net} {
    set relation leaf
  } elseif {[clock_gate_of $launch_net] eq [clock_gate_of $capture_net]} {
    set relation gate
  } else {
    set relation apart
  }
  lappend rows [list $index $position [$launch getName] [$capture getName] $worst $hop_skew \
    [expr {$worst + $hop_skew}] $wire $relation [expr {$latch eq {} ? 0 : 1}]]
}
if {$missing > 0} {
  error "$missing hop checks found no timing path"
}

set stream [open $report_base.txt w]
puts $stream "# chain position launch capture hold_slack_ps skew_ps zero_skew_slack_ps wire_um clock latch"
foreach row $rows {
  lassign $row index position launch capture slack skew zero wire relation latch
  puts $stream [format "%d %d %s %s %.1f %.1f %.1f %.1f %s %d" $index $position $launch $capture $slack $skew $zero $wire $relation $latch]
}
close $stream
puts "wrote $report_base.txt"

# One whole path of a hop on a shared leaf net, and the worst hop, for the budget
set sample {}
set worst_row {}
foreach row $rows {
  if {[lindex $row 8] eq "leaf" && [lindex $row 9] == 0 && $sample eq {}} {
    set sample $row
  }
  if {$worst_row eq {} || [lindex $row 4] < [lindex $worst_row 4]} {
    set worst_row $row
  }
}
set file $report_base.paths.rpt
file delete $file
foreach row [list $sample $worst_row] {
  if {$row ne {}} {
    report_checks -scenes $scene -path_delay min -to [get_pins "[lindex $row 3]/SI"] -format full_clock_expanded \
      -fields {slew cap} -digits 1 >> $file
  }
}
puts "wrote $file"
