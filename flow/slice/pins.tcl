# Both short edges carry over a thousand pins, so they use M4 and M6 at two
# tracks each. The core stops short of the edges, so no strap enters the pin band.
set media_ports [get_ports media_*]
set top_ports {}
foreach port [get_ports *] {
  if {![string match media_* [get_name $port]]} {
    lappend top_ports $port
  }
}
set_io_pin_constraint -pin_names $media_ports -region left:*
set_io_pin_constraint -pin_names $top_ports -region right:*
place_pins -hor_layers [dict get $tech::pin_layers isu_slice] -ver_layers M5 \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance 1.0
