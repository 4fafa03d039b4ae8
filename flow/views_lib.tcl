# Timing view of one corner

source [file join [file dirname [info script]] backend.tcl]
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set model_sdc $::env(MODEL_SDC)
file mkdir $views_dir

# Read this corner's libraries and no other
read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $pnr_dir/9_final.odb

# Extract and time with the written parasitics
# The platform has one set of extraction rules, so every corner gets the same RC.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/grysbok_rtr_$corner.spef
puts "wrote $views_dir/grysbok_rtr_$corner.spef"
read_spef $views_dir/grysbok_rtr_$corner.spef

# Time the functional mode behind the tree
# Mark the tree as built, as read_modes does, so that the port budgets count
# from its mean arrival rather than from the clock port.
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
write_timing_model -library_name grysbok_rtr_$corner -cell_name grysbok_rtr $views_dir/grysbok_rtr_$corner.lib
puts "wrote $views_dir/grysbok_rtr_$corner.lib"
