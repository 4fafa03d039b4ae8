# Standard-cell power from simulated activity

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set activity_file $::env(POWER_ACTIVITY)
set report_file $::env(POWER_REPORT)

# Check the inputs
foreach name {PLATFORM_DIR POWER_NETLIST POWER_SDC POWER_SPEF POWER_ACTIVITY} {
  if {![file exists $::env($name)]} {
    error "$name: $::env($name) does not exist"
  }
}

# Read the typical corner of the L and SL cells, and the SRAM macro
set libraries {}
foreach flavor {L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_TT_nldm_*.lib*]
  }
}
lappend libraries $lib_dir/fakeram_256x64.lib
foreach library $libraries {
  read_liberty $library
}

# Read the routed netlist with its constraints and extracted wires
read_verilog $::env(POWER_NETLIST)
link_design grysbok_rtr
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
report_parasitic_annotation

# Read the window's activity on every cell pin
puts "activity from $activity_file under $::env(POWER_SCOPE)"
read_saif -scope $::env(POWER_SCOPE) $activity_file
report_activity_annotation

# Report power by group
report_power
report_power -digits 4 -format json > $report_file
puts "power written to $report_file"
