# Static drop estimate

source [file join [file dirname [info script]] common.tcl]
open_stage 5_place

# Give the power layers the resistance of the extraction rules, which the
# platform leaves out, so that the solver can run.
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 0
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 0

# Charge each macro its budget and every cell its default activity
foreach inst [macro_insts] {
  set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
}
report_power > $pnr_dir/reports/ir_power.rpt

# Feed each rail from bumps on a square grid, the two rails half a pitch apart
set die [[ord::get_db_block] getDieArea]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set die_x1 [expr {[$die xMax] / double($unit)}]
set die_y1 [expr {[$die yMax] / double($unit)}]
set report [open $pnr_dir/reports/ir.rpt w]
foreach net {VDD VSS} offset [list [expr {$bump_pitch / 2.0}] $bump_pitch] volts [list $supply_volts 0] {
  set sources $pnr_dir/reports/ir_[string tolower $net]_bumps.csv
  set stream [open $sources w]
  set bumps 0
  for {set x $offset} {$x < $die_x1} {set x [expr {$x + $bump_pitch}]} {
    for {set y $offset} {$y < $die_y1} {set y [expr {$y + $bump_pitch}]} {
      puts $stream "$x, $y, $bump_size, $volts"
      incr bumps
    }
  }
  close $stream
  puts "$bumps bumps on $net"
  with_output_to_variable result {
    analyze_power_grid -net $net -vsrc $sources -voltage_file $pnr_dir/reports/ir_[string tolower $net].csv
  }
  puts $result
  puts $report "$net bumps $bumps"
  puts $report $result
}
close $report
