set level $::env(LEVEL)
set database $::env(DATABASE)
set output $::env(OUTPUT)
if {![file exists $database]} {
  puts "power_sources: $level FAILED, no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {$value / double($::units)}]]
}

proc fail {text} {
  puts "power_sources: $::level FAILED, $text"
  exit 1
}

proc via_bottom {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

# The slice is fed only where the top's M7 straps drop onto its M6 pins, so
# its feed points are the top's M6 to M7 vias over one slice, taken back into
# the slice's own coordinates. Instances of one orientation see the same
# points, since the M7 pitch is the same over every slice.
proc slice_points {net instance} {
  set box [$instance getBBox]
  set master [$instance getMaster]
  set pins {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M6"} {
        lappend pins [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set points {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach via [$swire getWires] {
      if {![$via isVia] || [via_bottom $via] ne "M6"} continue
      set x [expr {([$via xMin] + [$via xMax]) / 2}]
      set y [expr {([$via yMin] + [$via yMax]) / 2}]
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
      switch [$instance getOrient] {
        R0 {
          set x [expr {$x - [$box xMin]}]
        }
        MY {
          set x [expr {[$box xMax] - $x}]
        }
        default {
          fail "[$instance getName] stands in [$instance getOrient], which this script does not map"
        }
      }
      set y [expr {$y - [$box yMin]}]
      set on_pin 0
      foreach pin $pins {
        lassign $pin left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          set on_pin 1
          break
        }
      }
      if {!$on_pin} {
        fail "the $net via at ([microns $x], [microns $y]) of [$instance getName] misses the slice's M6 pins"
      }
      lappend points [list M6 [microns $x] [microns $y]]
    }
  }
  return $points
}

# Bump sites stand on a 43.2 um square array, two M9 strap pitches, with VDD
# and VSS alternating in both directions, so each bump lands on a strap of
# its own net and each rail's bumps are 61 um apart diagonally. A bump's pad
# is 16 um wide and connects to its strap along that length, so each bump
# feeds the strap at points one strap width apart under its pad. Sites whose
# pad would leave the strap (at the die edges and the notch) are left out.
set pitch 43.2
set pad 16.0

proc m9_straps {net} {
  set straps {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
      lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort -integer -index 0 $straps]
}

proc top_points {} {
  set pitch [expr {round($::pitch * $::units)}]
  set half_pad [expr {round($::pad * $::units / 2)}]
  set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
  if {[llength [dict get $straps VDD]] == 0 || [llength [dict get $straps VSS]] == 0} {
    fail "the database has no M9 straps on VDD and VSS"
  }
  set height [[$::block getDieArea] yMax]
  set points [dict create VDD {} VSS {}]
  set sites [dict create VDD 0 VSS 0]
  set columns [lsort -integer -unique [lmap strap [dict get $straps VDD] {
    expr {([lindex $strap 0] + [lindex $strap 2]) / 2}
  }]]
  for {set index 0} {$index < [llength $columns]} {incr index 2} {
    set column_x [lindex $columns $index]
    set row 0
    for {set y [expr {$pitch / 2}]} {$y < $height} {incr y $pitch} {
      set net [expr {($index / 2 + $row) % 2 ? "VSS" : "VDD"}]
      incr row

      # the strap of the site's net nearest to the column, under the whole pad
      set best {}
      foreach candidate [dict get $straps $net] {
        lassign $candidate left bottom right top
        if {$y - $half_pad < $bottom || $y + $half_pad > $top} continue
        set distance [expr {abs(($left + $right) / 2 - $column_x)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance {*}$candidate]
        }
      }
      if {$best eq "" || [lindex $best 0] > $pitch / 4} continue
      lassign $best distance left bottom right top
      set width [expr {$right - $left}]
      set x [expr {($left + $right) / 2}]
      for {set at [expr {$y - $half_pad + $width / 2}]} {$at < $y + $half_pad} {incr at $width} {
        dict lappend points $net [list M9 [microns $x] [microns $at]]
      }
      dict incr sites $net
    }
  }
  puts "power_sources: bump sites VDD [dict get $sites VDD], VSS [dict get $sites VSS]"
  return $points
}

# feed points by net
if {$level eq "isu_slice"} {
  set instance_name [expr {[info exists ::env(INSTANCE)] ? $::env(INSTANCE) : "u_slice0"}]
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    fail "the database has no instance $instance_name"
  }
  set points [dict create VDD [slice_points VDD $instance] VSS [slice_points VSS $instance]]
  set source "the M6 to M7 vias over $instance_name"
} elseif {$level eq "isu_top"} {
  set points [top_points]
  set source "bump sites at $pitch um with $pad um pads"
} else {
  fail "LEVEL is isu_slice or isu_top"
}

foreach net {VDD VSS} {
  if {[llength [dict get $points $net]] == 0} {
    fail "no feed point found on $net"
  }
}

# toml
set channel [open $output w]
puts $channel "# written by scripts/power_sources.tcl: $source"
puts $channel "\[power.sources\]"
foreach net {VDD VSS} {
  puts $channel "$net = \["
  foreach point [lsort -real -index 2 [lsort -real -index 1 [dict get $points $net]]] {
    lassign $point layer x y
    puts $channel "  \[\"$layer\", $x, $y\],"
  }
  puts $channel "\]"
  puts "power_sources: $level $net [llength [dict get $points $net]] points"
}
close $channel
