# Macro report of the routed layout

source [file join [file dirname [info script]] common.tcl]

set withdrawn_master fakeram_256x128
set expected_master $macro_master
set expected_count 12
set report_file $::env(MACRO_REPORT_FILE)
set def_orient {R0 N R90 W R180 S R270 E MY FN MXR90 FW MX FS MYR90 FE}

proc require_file {path} {
  if {![file isfile $path]} {
    error "$path not found"
  }
}

proc report_macros {} {
  global platform_dir pnr_dir withdrawn_master expected_master expected_count report_file def_orient

  if {[info exists ::env(CHECK_THREADS)]} {
    set_thread_count $::env(CHECK_THREADS)
  }

  # Read the libraries and any extra views, then the layout
  read_libraries
  puts "macro-report: libraries and LEFs of $platform_dir"
  if {[info exists ::env(MACRO_REPORT_LEFS)]} {
    foreach lef $::env(MACRO_REPORT_LEFS) {
      require_file $lef
      read_lef $lef
      puts "macro-report: read $lef"
    }
  }
  if {[info exists ::env(MACRO_REPORT_DEF)] && $::env(MACRO_REPORT_DEF) ne ""} {
    set layout $::env(MACRO_REPORT_DEF)
    require_file $layout
    read_def $layout
  } else {
    set layout $pnr_dir/9_final.odb
    require_file $layout
    read_db $layout
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    error "no block in $layout"
  }
  set unit [$block getDbUnitsPerMicron]
  set insts [$block getInsts]
  puts "macro-report: [llength $insts] instances in $layout"
  if {[llength $insts] == 0} {
    error "no instances in $layout"
  }

  # List the block masters, and any memory whatever its class
  set rows {}
  set counts [dict create]
  foreach inst $insts {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isBlock] && ![string match fakeram* $name]} {
      continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[dict exists $def_orient $orient]} {
      set orient [dict get $def_orient $orient]
    }
    lappend rows [list [$inst getName] $name \
      [format "%.3f x %.3f" [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]] \
      [format "%.3f %.3f" [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]] \
      $orient [$inst getPlacementStatus]]
    dict incr counts $name
  }
  set rows [lsort -index 0 $rows]

  # Judge the masters
  set failures {}
  foreach row $rows {
    if {[lindex $row 1] eq $withdrawn_master} {
      lappend failures "[lindex $row 0] uses the withdrawn $withdrawn_master"
    }
  }
  set found [expr {[dict exists $counts $expected_master] ? [dict get $counts $expected_master] : 0}]
  if {$found != $expected_count} {
    lappend failures "$found instances of $expected_master, not $expected_count"
  }

  # Write the report
  set lines [list "Macros of $layout" ""]
  lappend lines [format "%-36s %-18s %-18s %-22s %-6s %s" instance master "shape (um)" "lower left (um)" orient status]
  foreach row $rows {
    lappend lines [format "%-36s %-18s %-18s %-22s %-6s %s" {*}$row]
  }
  lappend lines ""
  dict for {name count} $counts {
    lappend lines "$count $name"
  }
  foreach failure $failures {
    lappend lines "FAIL $failure"
  }
  set verdict [expr {[llength $failures] ? "MACRO REPORT FAIL" : "MACRO REPORT PASS"}]
  lappend lines $verdict
  set stream [open $report_file w]
  puts $stream [join $lines \n]
  close $stream

  foreach line $lines {
    puts "macro-report: $line"
  }
  puts "macro-report: wrote $report_file"
  return [expr {[llength $failures] == 0}]
}

# Any error ends the run as a failure
if {[catch {report_macros} passed]} {
  puts "macro-report: ERROR $passed"
  puts "MACRO REPORT FAIL"
  exit 1
}
if {$passed} {
  puts "MACRO REPORT PASS"
  exit 0
}
puts "MACRO REPORT FAIL"
exit 1
