# Pin placement

# Sort the ports into their edge groups
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match {V[DS][DS]} $name]} {
    continue
  }
  switch -regexp -matchvar match -- $name {
    {^link_([nesw])_} { set group link_[lindex $match 1] }
    {^loc_}           { set group local }
    {^core_(clk|rst_n)$} { set group clock }
    {^(ahb_|hclk$|hresetn$)} { set group fabric }
    {^scan_}          { set group scan }
    default { error "port $name belongs to no edge group" }
  }
  dict lappend groups $group $name
}

proc span_text {edge span} {
  return [format "%s:%.3f-%.3f" $edge [lindex $span 0] [lindex $span 1]]
}

set regions [dict create \
  link_n [span_text top $north_span] \
  link_e [span_text right $side_link_span] \
  link_w [span_text left $side_link_span] \
  link_s [span_text bottom $south_span] \
  local  [span_text bottom $local_span] \
  clock  [span_text bottom $clock_span] \
  fabric [span_text right $side_low_span] \
  scan   [span_text left $side_low_span]]

# In the flush arrangement the side link pins lie over the replay pairs, so
# horizontal pins keep off M4, which the macros block.
if {$replay_arrangement eq "flush"} {
  set hor_layers {M6}
} else {
  set hor_layers $pin_hor_layers
}

# Spread every group over its whole stretch, so that each link unit uses its
# whole band, by a least distance between the pins of a layer that the fullest
# group just meets
set min_distance {}
dict for {group names} $groups {
  set_io_pin_constraint -pin_names $names -region [dict get $regions $group]
  regexp {:([\d.]+)-([\d.]+)} [dict get $regions $group] -> low high
  set edge [lindex [split [dict get $regions $group] :] 0]
  set layers [llength [expr {$edge in {top bottom} ? $pin_ver_layers : $hor_layers}]]
  set distance [expr {$pin_spread * $layers * ($high - $low) / [llength $names]}]
  if {$min_distance eq {} || $distance < $min_distance} {
    set min_distance $distance
  }
  puts [format "%d pins of %s on %s, %.3f um apart on average" [llength $names] $group [dict get $regions $group] \
    [expr {($high - $low) / [llength $names]}]]
}

# Round down to a whole number of tracks on every pin layer
set min_distance [expr {max(1, int($min_distance / $pin_track_step)) * $pin_track_step}]
puts [format "pins at least %.3f um apart on a layer" $min_distance]
place_pins -hor_layers $hor_layers -ver_layers $pin_ver_layers -corner_avoidance $pin_corner_keepout \
  -min_distance $min_distance
