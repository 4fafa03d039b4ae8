# Hold slack of every timing endpoint at the fast corner, the worse of the
# two modes, for the measurement of what each stage's hold estimate loses on
# the way to sign-off. ENDPOINTS_PARASITICS is placement, global_routing,
# extraction (the router's own, as the detailed routing stage times) or the
# path of a SPEF.

source [file join [file dirname [info script]] backend.tcl]
set stage $::env(ENDPOINTS_STAGE)
set parasitics $::env(ENDPOINTS_PARASITICS)
set out $::env(ENDPOINTS_REPORT)
open_corner $stage $bc_corner_tag
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  # The route guides are not saved with the database, so route again
  global_route -congestion_iterations $congestion_iterations
  estimate_parasitics -global_routing
} elseif {$parasitics eq "extraction"} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  read_spef $parasitics
}
read_modes 1

set pins {}
foreach pin [all_registers -data_pins] {
  lappend pins $pin
}
foreach port [all_outputs] {
  lappend pins $port
}
set stream [open $out w]
set count 0
foreach pin $pins {
  set slack [get_property $pin slack_min]
  if {$slack eq {} || [string match *INF* $slack] || abs($slack) > 1e6} {
    continue
  }
  puts $stream [format "%s %.2f" [get_full_name $pin] $slack]
  incr count
}
close $stream
puts "wrote $count endpoints to $out"
