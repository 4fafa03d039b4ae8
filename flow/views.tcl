# Block abstract and constraints

source [file join [file dirname [info script]] backend.tcl]
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Load the routed block as the final stage does
open_scenes 9_final

# Write the abstract and the netlist without physical cells
write_abstract_lef $views_dir/grysbok_rtr.lef
puts "wrote $views_dir/grysbok_rtr.lef"
write_verilog -remove_cells $physical_masters $views_dir/grysbok_rtr.v
puts "wrote $views_dir/grysbok_rtr.v"

# Resolve each mode's port budgets on the extracted tree
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_modes 1

# Write each mode's constraints
# With two corners loaded, write_sdc names the slow library of each port
# driver. Drop that name so that the file reads with any one corner's libraries.
foreach mode {func shift} {
  set file $views_dir/grysbok_rtr_$mode.sdc
  write_sdc -mode $mode $file.full
  set stream [open $file.full]
  set text [read $stream]
  close $stream
  set dropped [regsub -all -- {(set_driving_cell) -library \S+ } $text {\1 } text]
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
  file delete $file.full
  puts "wrote $file, $dropped driver libraries dropped"
}
