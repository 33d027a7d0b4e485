# Pins are placed one by one at two tracks of their layer, so each edge's
# order follows the data flow: media pins face the slice pins they feed, host
# pins fill the notch's inner edges outward from its corner.
set pin_length 0.24

proc layer_width {name} {
  return [microns [[[[ord::get_db] getTech] findLayer $name] getWidth]]
}

proc track_positions {layer from to} {
  set tech [[ord::get_db] getTech]
  set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set positions {}
  set index 0
  foreach track $tracks {
    set value [microns $track]
    if {$value >= $from && $value <= $to && $index % 2 == 0} {
      lappend positions [list $value $layer]
    }
    if {$value >= $from && $value <= $to} {
      incr index
    }
  }
  return $positions
}

# Places ports in order along one edge of the notch, from its corner outward,
# on the merged sites of the given layers.
proc place_along {ports edge start layers} {
  global notch_x notch_y pin_length
  set sites {}
  foreach layer $layers {
    lappend sites {*}[track_positions $layer $start [expr {$start + 200.0}]]
  }
  set sites [lsort -real -index 0 $sites]
  if {[llength $sites] < [llength $ports]} {
    puts stderr "pins: [llength $ports] pins do not fit on the $edge edge"
    exit 1
  }
  set end $start
  foreach port $ports site [lrange $sites 0 [expr {[llength $ports] - 1}]] {
    lassign $site position layer
    set thickness [layer_width $layer]
    if {$edge eq "notch_left"} {
      place_pin -pin_name [get_name $port] -layer $layer \
        -location [list [expr {$notch_x - $pin_length / 2}] $position] \
        -pin_size [list $pin_length $thickness]
    } else {
      place_pin -pin_name [get_name $port] -layer $layer \
        -location [list $position [expr {$notch_y - $pin_length / 2}]] \
        -pin_size [list $thickness $pin_length]
    }
    set end $position
  }
  return $end
}

# media ports
# Each stands level with the slice pin that it connects to, on the same layer,
# so the wire crosses the media strip straight.
foreach port [get_ports media*] {
  set bterm [$block findBTerm [get_name $port]]
  set slice_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "isu_slice"} {
      set slice_pin $iterm
    }
  }
  if {$slice_pin eq ""} {
    puts stderr "pins: [get_name $port] reaches no slice"
    exit 1
  }
  set mpin [lindex [[$slice_pin getMTerm] getMPins] 0]
  set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  set box [$slice_pin getBBox]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[microns [$box xMin]] < $notch_x} {
    set x [expr {$pin_length / 2}]
  } else {
    set x [expr {$width - $pin_length / 2}]
  }
  place_pin -pin_name [get_name $port] -layer $layer -location [list $x $y] \
    -pin_size [list $pin_length [layer_width $layer]]
}

# host requests on the notch's left edge
set request_ports [concat [get_ports host_req_*] [get_ports host_rwd_*]]
set top [place_along $request_ports notch_left [expr {$notch_y + 1.0}] {M4 M6}]
puts [format "pins: M2S from y %.1f to %.1f on the notch's left edge" [expr {$notch_y + 1.0}] $top]

# ring, host completions, clocks, resets and scan on the notch's bottom edge
set ring_ports [get_ports ring_*]
set completion_ports [concat [get_ports host_ndr_*] [get_ports host_drs_*]]
set other_ports {}
foreach port [get_ports *] {
  if {![regexp {^(host_|media|ring_)} [get_name $port]]} {
    lappend other_ports $port
  }
}
set end [place_along [concat $ring_ports $completion_ports $other_ports] notch_bottom [expr {$notch_x + 1.0}] {M5}]
puts [format "pins: ring, S2M and the rest from x %.1f to %.1f on the notch's bottom edge" [expr {$notch_x + 1.0}] $end]
