# Layout picture

set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(LAYOUT_DEF)
set image_file $::env(LAYOUT_IMAGE)

# Read the technology and the placed design
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $def_file
puts "read $def_file"

# Show cells, macros and pins without the wires of any net, or with the
# signal and clock wires of a routed design
set hidden {Nets/Signal Nets/Clock Nets/Power Nets/Ground Misc/Instances/Names Instances/Physical/Welltap}
if {[info exists ::env(LAYOUT_WIRES)] && $::env(LAYOUT_WIRES)} {
  set hidden {Nets/Power Nets/Ground Misc/Instances/Names Instances/Physical/Welltap {Instances/Physical/Fill cell}}
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

save_image -width 1600 {*}$options $image_file
puts "wrote $image_file"
