# Scan chain order on the clock tree
#
# The chains were stitched by location before the tree existed, so most hops
# launch and capture on unrelated clock branches, and hold repair padded them.
# Here, after the tree and before any hold repair, each domain's flops are
# cut into compact regions of equal count, one chain each. Within a chain the
# flops are grouped by leaf net (the clock buffer or gate that drives them),
# and the leaf nets are ordered by falling mean clock arrival at the fast
# corner, so that no hop captures on a later clock branch than it launches;
# within a leaf net the flops follow their places. Where a chain still passes
# onto a later clock and misses the stage's hold margin at the fast corner,
# it gets one lock-up latch, open while the clock is low, on the launching
# flop's leaf net. The scan ports keep their chains.

source [file join [file dirname [info script]] backend.tcl]
open_corner 6_cts_tree $bc_corner_tag
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_modes 1
set scene shift_$bc_corner_tag

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_swap_map]

proc center_of {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc is_scan_flop {inst} {
  global scan_masters
  return [expr {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0}]
}

# Late rising clock arrival at a flop, at the fast corner
proc clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

# ---------------------------------------------------------------------------
# The chains as stitched: each one's head net (the net on its first scan
# input) and tail pin (what carries its last flop to the scan output)

proc chain_head {index} {
  global scan_in_port
  set block [ord::get_db_block]
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
        if {$inverted} {
          error "$scan_in_port\[$index\] reaches its chain inverted"
        }
        return [list $net [$iterm getInst]]
      }
    }
    set next {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV)} $master]} {
        set next [[output_iterm [$iterm getInst]] getNet]
        set inverted [expr {$inverted ^ [string match INV* $master]}]
      }
    }
    if {$next eq {}} {
      break
    }
    set net $next
  }
  error "$scan_in_port\[$index\] reaches no scan input through buffers and inverter pairs"
}

# The tail pin is the input of the buffer that drives the scan output port,
# or the port itself where a flop drives it. Nothing nearer the flop is moved:
# repair may have shared the cells between the old last flop and the port
# with functional loads, which must stay where they are.
proc chain_tail {index} {
  global scan_out_port
  set block [ord::get_db_block]
  set bterm [$block findBTerm "$scan_out_port\[$index\]"]
  set net [$bterm getNet]
  set driver [net_driver $net]
  if {$driver eq {}} {
    error "$scan_out_port\[$index\] has no driver"
  }
  if {[is_scan_flop $driver]} {
    return [list [list bterm $bterm] $driver]
  }
  if {![string match BUF* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
    error "$scan_out_port\[$index\] is not driven by a buffer of its own"
  }
  set pin [$driver findITerm A]

  # Check that the old chain reaches it through buffers and inverter pairs
  set inverted 0
  set walk [$pin getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set source [net_driver $walk]
    if {$source eq {}} {
      break
    }
    if {[is_scan_flop $source]} {
      if {$inverted} {
        error "$scan_out_port\[$index\] reads its chain inverted"
      }
      return [list [list iterm $pin] $source]
    }
    set master [[$source getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      break
    }
    set inverted [expr {$inverted ^ [string match INV* $master]}]
    set walk [[$source findITerm A] getNet]
  }
  error "$scan_out_port\[$index\] is not driven by a scan flop through buffers and inverter pairs"
}

set heads {}
set tails {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  lappend heads [lindex [chain_head $index] 0]
  lappend tails [lindex [chain_tail $index] 0]
}

# ---------------------------------------------------------------------------
# The flops of each domain, keyed by their clock

set domains [dict create core_clk {} hclk {}]
set flop_domain [dict create]
set flop_key [dict create]
set leaf_flops [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq {}} {
    error "the clock of [$inst getName] reaches no clock port"
  }
  dict lappend domains $port $inst
  dict set flop_domain $inst $port
  set leaf [[$inst findITerm CLK] getNet]
  dict lappend leaf_flops $leaf $inst
}

# Mean clock arrival and place of each leaf net
set leaf_arrival [dict create]
set leaf_center [dict create]
dict for {leaf flops} $leaf_flops {
  set sum 0.0
  set sx 0.0
  set sy 0.0
  foreach inst $flops {
    set sum [expr {$sum + [clock_arrival $inst]}]
    lassign [center_of $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $flops]
  dict set leaf_arrival $leaf [expr {$sum / $count}]
  dict set leaf_center $leaf [list [expr {$sx / $count}] [expr {$sy / $count}]]
}
puts "[dict size $leaf_flops] leaf nets carry scan flops"

# ---------------------------------------------------------------------------
# Regions: cut a domain's flops in two along the longer side, by the place of
# their leaf net so that a leaf stays whole where it can, with counts in
# proportion to the chains on each side, until each part is one chain.

proc split_region {flops chains} {
  global leaf_center
  if {$chains == 1} {
    return [list $flops]
  }
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [dict get $leaf_center [[$inst findITerm CLK] getNet]] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    lassign [dict get $leaf_center $leaf] x y
    lappend keyed [list [expr {$axis == 0 ? $x : $y}] [$leaf getName] [$inst getName] $inst]
  }
  set sorted [lmap item [lsort -real -index 0 [lsort -index 2 [lsort -index 1 $keyed]]] {lindex $item 3}]
  set first [expr {$chains / 2}]
  set second [expr {$chains - $first}]
  # Chain lengths differ by one flop at most: the first part takes the
  # first chains' share of the domain's flops, rounded as the lengths are
  set total [llength $sorted]
  set base [expr {$total / $chains}]
  set extra [expr {$total % $chains}]
  set cut [expr {$first * $base + min($first, $extra)}]
  return [concat [split_region [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_region [lrange $sorted $cut end] $second]]
}

# Share the chains among the domains by flop count, as the stitch did
set chain_counts [dict create]
dict for {port flops} $domains {
  set count 0
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    # The stitched chain tells which domain owns each scan port
    if {[dict get $flop_domain [lindex [chain_head $index] 1]] eq $port} {
      incr count
    }
  }
  dict set chain_counts $port $count
}

# Order within a chain: leaf nets by falling mean clock arrival at FF, so
# that a hop captures on a later clock than it launches by at most the
# arrival window. Among the leaf nets whose mean arrival lies within the
# window below the latest one left, the next is the one with the flop nearest
# the chain's last flop. The flops of one leaf net share its driver, and their
# arrivals differ only by the leaf wire (2.2 ps at most, run H01), so within a
# leaf net they follow their places: each next flop is the nearest one left.
proc nearest_flop {insts from} {
  lassign [center_of $from] fx fy
  set pick -1
  set best 0.0
  for {set i 0} {$i < [llength $insts]} {incr i} {
    lassign [center_of [lindex $insts $i]] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$pick < 0 || $distance < $best} {
      set pick $i
      set best $distance
    }
  }
  return [list $pick $best]
}

proc chain_order {flops} {
  global leaf_arrival scan_arrival_window
  set members [dict create]
  foreach inst $flops {
    dict lappend members [[$inst findITerm CLK] getNet] $inst
  }
  set keyed [lmap leaf [dict keys $members] {
    list [dict get $leaf_arrival $leaf] [$leaf getName] $leaf
  }]
  set leaves [lmap item [lsort -real -decreasing -index 0 [lsort -index 1 $keyed]] {lindex $item 2}]
  set order {}
  set last {}
  while {[llength $leaves] > 0} {
    set pick 0
    if {$last ne {}} {
      set floor [expr {[dict get $leaf_arrival [lindex $leaves 0]] - $scan_arrival_window}]
      set best -1.0
      for {set i 0} {$i < [llength $leaves]} {incr i} {
        set leaf [lindex $leaves $i]
        if {[dict get $leaf_arrival $leaf] < $floor} {
          break
        }
        set distance [lindex [nearest_flop [dict get $members $leaf] $last] 1]
        if {$best < 0 || $distance < $best} {
          set pick $i
          set best $distance
        }
      }
    }
    set left [dict get $members [lindex $leaves $pick]]
    set leaves [lreplace $leaves $pick $pick]
    while {[llength $left] > 0} {
      set i [expr {$last eq {} ? 0 : [lindex [nearest_flop $left $last] 0]}]
      set last [lindex $left $i]
      lappend order $last
      set left [lreplace $left $i $i]
    }
  }
  return $order
}

# Build the chains, keeping each scan port's domain
set chains [dict create]
dict for {port flops} $domains {
  set regions [split_region $flops [dict get $chain_counts $port]]
  # Hand the regions to the domain's ports in the order of the old chains'
  # first flops, nearest first, so that a port keeps a chain near its old one
  set free_regions $regions
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    set first [lindex [chain_head $index] 1]
    if {[dict get $flop_domain $first] ne $port} {
      continue
    }
    lassign [center_of $first] fx fy
    set best -1
    set best_distance 0
    for {set r 0} {$r < [llength $free_regions]} {incr r} {
      set region [lindex $free_regions $r]
      set sx 0.0
      set sy 0.0
      foreach inst $region {
        lassign [center_of $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set distance [expr {abs($sx / [llength $region] - $fx) + abs($sy / [llength $region] - $fy)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $r
        set best_distance $distance
      }
    }
    set chain [chain_order [lindex $free_regions $best]]
    set free_regions [lreplace $free_regions $best $best]

    # No chain ends on a synchronizer's first stage: move the last flop that
    # is none to the end
    for {set j [expr {[llength $chain] - 1}]} {$j >= 0} {incr j -1} {
      if {![is_first_stage [lindex $chain $j] $flop_domain]} {
        break
      }
    }
    if {$j < 0} {
      error "chain $index holds only synchronizer first stages"
    }
    if {$j != [llength $chain] - 1} {
      set tail [lindex $chain $j]
      set chain [concat [lreplace $chain $j $j] [list $tail]]
    }
    dict set chains $index $chain
  }
}
if {[dict size $chains] != $scan_chain_count} {
  error "[dict size $chains] chains built, $scan_chain_count expected"
}

# ---------------------------------------------------------------------------
# Stitch again

# Free every scan input and the scan outputs' tail pins, and keep the nets
# that they leave, whose drivers may now drive nothing
set left_nets [dict create]
foreach inst [dict keys $flop_domain] {
  set si [$inst findITerm SI]
  if {[$si getNet] ne {}} {
    dict set left_nets [$si getNet] 1
  }
  $si disconnect
}
foreach tail $tails {
  lassign $tail kind pin
  if {[$pin getNet] ne {}} {
    dict set left_nets [$pin getNet] 1
  }
  $pin disconnect
}

proc qn_net {inst} {
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq {}} {
    $qn connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
  }
  return [$qn getNet]
}

for {set index 0} {$index < $scan_chain_count} {incr index} {
  set chain [dict get $chains $index]
  set previous [lindex $heads $index]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [qn_net $inst]
  }
  lassign [lindex $tails $index] kind pin
  $pin connect $previous
}

# Sweep what the old order leaves driving nothing: the buffers, inverters
# and hold cells that fed only scan inputs or a scan output, back to the flop,
# and the stitch's own nets on QN pins that nothing reads now
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

set swept_cells 0
set swept_nets 0
set frontier [dict keys $left_nets]
while {[llength $frontier] > 0} {
  set frontier [lassign $frontier net]
  if {[has_loads $net]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne {} && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    incr swept_cells
    if {$input ne {}} {
      lappend frontier $input
    }
  } elseif {$driver ne {} && [is_scan_flop $driver]} {
    [$driver findITerm QN] disconnect
  } elseif {$driver ne {}} {
    continue
  }
  odb::dbNet_destroy $net
  incr swept_nets
}
puts "swept $swept_cells cells and $swept_nets nets that the old order left driving nothing"

# ---------------------------------------------------------------------------
# Time the hops that pass between leaf nets, and give a lock-up latch to
# each that misses the margin

estimate_parasitics -placement

proc hop_slacks {pairs} {
  global scene
  set pins [lmap pair $pairs {get_pins "[[lindex $pair 1] getName]/SI"}]
  set slacks [dict create]
  if {[llength $pins] == 0} {
    return $slacks
  }
  foreach path_end [find_timing_paths -to $pins -path_delay min -scenes $scene \
      -group_path_count [expr {[llength $pins] + 10}] -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set slacks [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
  }
  return $slacks
}

set crossings {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set chain [dict get $chains $index]
  for {set j 1} {$j < [llength $chain]} {incr j} {
    set launch [lindex $chain [expr {$j - 1}]]
    set capture [lindex $chain $j]
    if {[[$launch findITerm CLK] getNet] ne [[$capture findITerm CLK] getNet]} {
      lappend crossings [list $launch $capture $index]
    }
  }
}
set slacks [hop_slacks $crossings]

set latch_master [$db findMaster $lockup_latch]
if {$latch_master eq {}} {
  error "no lock-up latch cell $lockup_latch"
}
# A crossing that misses the margin onto a leaf net later than the launch's
# by more than the arrival window gets the latch. Any other crossing that
# misses, by the derates of branches that part above the leaf nets, is left
# to hold repair: one hold cell covers up to 30 ps at FF, and at the
# workload's low data activity it draws about a tenth of a latch's power,
# whose clock pin switches every cycle (run L01).
set latches [dict create]
set count 0
set crossing_file [open $pnr_dir/reports/scan_crossings.txt w]
puts $crossing_file "# chain launch capture hold_slack_ps capture_leaf_later_ps latch"
set later_misses 0
set earlier_misses 0
foreach crossing $crossings {
  lassign $crossing launch capture index
  set si [get_full_name [get_pins "[$capture getName]/SI"]]
  if {![dict exists $slacks $si]} {
    error "no hold path to $si"
  }
  set slack [dict get $slacks $si]
  # Later by the leaf nets' mean arrivals: within one leaf net the flops'
  # arrivals differ by the leaf wire alone
  set later [expr {[dict get $leaf_arrival [[$capture findITerm CLK] getNet]] - [dict get $leaf_arrival [[$launch findITerm CLK] getNet]]}]
  set latched [expr {$slack < $hold_margin && $later > $scan_arrival_window}]
  puts $crossing_file [format "%d %s %s %.1f %.1f %d" $index [$launch getName] [$capture getName] $slack $later $latched]
  if {$slack < $hold_margin} {
    if {$later > $scan_arrival_window} {
      incr later_misses
    } else {
      incr earlier_misses
    }
  }
  if {!$latched} {
    continue
  }
  set name "scan_lockup_$count"
  set latch [odb::dbInst_create $block $latch_master $name]
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm D] connect [[$launch findITerm QN] getNet]
  set q_net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $q_net
  [$capture findITerm SI] disconnect
  [$capture findITerm SI] connect $q_net
  set location [$launch getLocation]
  $latch setLocation [lindex $location 0] [lindex $location 1]
  $latch setPlacementStatus PLACED
  dict set latches $capture $name
  incr count
}
close $crossing_file
puts "[llength $crossings] hops pass between leaf nets: $later_misses onto a later clock and $earlier_misses onto an earlier one miss $hold_margin ps; $count lock-up latches"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Chain report: each chain's flops in order, with a lock-up latch named
# ahead of the flop that it feeds

set order_file [open $pnr_dir/reports/scan_chains.txt w]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set chain [dict get $chains $index]
  set port [dict get $flop_domain [lindex $chain 0]]
  puts $order_file "chain $index $port [llength $chain]"
  foreach inst $chain {
    if {[dict exists $latches $inst]} {
      puts $order_file "    latch [dict get $latches $inst]"
    }
    puts $order_file "  [$inst getName]"
  }
}
close $order_file

set report [open $pnr_dir/reports/scan_order.rpt w]
dict for {port flops} $domains {
  set lengths {}
  dict for {index chain} $chains {
    if {[dict get $flop_domain [lindex $chain 0]] eq $port} {
      lappend lengths [llength $chain]
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts $report [format "domain %s flops %d chains %d shortest %d longest %d" $port [llength $flops] \
    [llength $lengths] $shortest $longest]
  if {$longest - $shortest > 1} {
    error "chain lengths on $port run from $shortest to $longest"
  }
}
set hop_wire 0.0
dict for {index chain} $chains {
  for {set j 1} {$j < [llength $chain]} {incr j} {
    lassign [center_of [lindex $chain [expr {$j - 1}]]] x0 y0
    lassign [center_of [lindex $chain $j]] x1 y1
    set hop_wire [expr {$hop_wire + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
}
puts $report [format "hop_wire_um %.0f arrival_window_ps %s" $hop_wire $scan_arrival_window]
puts $report "leaf_nets [dict size $leaf_flops] crossings [llength $crossings] later_misses $later_misses earlier_misses $earlier_misses lockup_latches $count hold_margin_ps $hold_margin"
close $report
puts "wrote $pnr_dir/reports/scan_chains.txt and scan_order.rpt"

report_figures 6_scan_order_stitched
save_stage 6_scan_order
