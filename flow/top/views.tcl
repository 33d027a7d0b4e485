set corner $::env(CORNER)
set corners [list $corner]
source flow/top/corners.tcl

set views $::env(VIEWS_DIR)
read_db $::env(BUILD_DIR)/final.odb
source $tech_dir/rc.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# rectangles of a minus those of b, in any units
proc subtract {a b} {
  lassign $a left bottom right top
  lassign $b hole_left hole_bottom hole_right hole_top
  set hole_left [expr {max($left, $hole_left)}]
  set hole_bottom [expr {max($bottom, $hole_bottom)}]
  set hole_right [expr {min($right, $hole_right)}]
  set hole_top [expr {min($top, $hole_top)}]
  if {$hole_left >= $hole_right || $hole_bottom >= $hole_top} {
    return [list $a]
  }
  set pieces {}
  if {$hole_bottom > $bottom} {
    lappend pieces [list $left $bottom $right $hole_bottom]
  }
  if {$hole_top < $top} {
    lappend pieces [list $left $hole_top $right $top]
  }
  if {$hole_left > $left} {
    lappend pieces [list $left $hole_bottom $hole_left $hole_top]
  }
  if {$hole_right < $right} {
    lappend pieces [list $hole_right $hole_bottom $right $hole_top]
  }
  return $pieces
}

# notch
# The die is an L. The notch runs from the outline's one inner vertex to the
# corner of the bounding box that the outline leaves out.
set box [$block getDieArea]
set x_edges [list [$box xMin] [$box xMax]]
set y_edges [list [$box yMin] [$box yMax]]
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [list [$point getX] [$point getY]]
}
set outline [lsort -unique $outline]
set inner {}
foreach point $outline {
  lassign $point x y
  if {$x ni $x_edges && $y ni $y_edges} {
    lappend inner $point
  }
}
set missing {}
foreach x $x_edges {
  foreach y $y_edges {
    if {[list $x $y] ni $outline} {
      lappend missing [list $x $y]
    }
  }
}
if {[llength $outline] != 6 || [llength $inner] != 1 || [llength $missing] != 1} {
  puts stderr "views: the die outline [join $outline {, }] is not an L"
  exit 1
}
lassign [lindex $inner 0] inner_x inner_y
lassign [lindex $missing 0] corner_x corner_y
set notch [list [expr {min($inner_x, $corner_x)}] [expr {min($inner_y, $corner_y)}] \
  [expr {max($inner_x, $corner_x)}] [expr {max($inner_y, $corner_y)}]]
puts [format "views: notch from (%.3f, %.3f) to (%.3f, %.3f) um" {*}[lmap value $notch {expr {$value / double($units)}}]]

# abstract and parasitics
# The slow session writes both, and the other corners read its extraction.
if {$corner eq "slow"} {
  # The notch's obstructions, those that OpenROAD adds outside an L-shaped
  # die on every layer and the floorplan's own, only keep the top's router
  # out of it, and the abstract covers each layer's bounding box. The
  # obstructions are removed in this session and the notch is cut out of
  # every shape of the abstract, so the link controller may use it on every
  # layer. OpenROAD refuses to remove its own (ODB-1111) until they are
  # marked as the user's.
  set removed 0
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $notch} {
      $obstruction setIsSystemReserved 0
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "views: $removed notch obstructions removed"
  write_abstract_lef -bloat_occupied_layers $views/isu_top.lef

  set channel [open $views/isu_top.lef]
  set lines [split [read $channel] \n]
  close $channel
  set text {}
  set in_obstructions 0
  set shapes 0
  set cut 0
  foreach line $lines {
    if {[regexp {^  OBS} $line]} {
      set in_obstructions 1
    } elseif {[regexp {^  END} $line]} {
      set in_obstructions 0
    }
    if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent left bottom right top]} {
      incr shapes
      set rectangle [lmap value [list $left $bottom $right $top] {expr {round($value * $units)}}]
      set pieces [subtract $rectangle $notch]
      if {$pieces ne [list $rectangle]} {
        incr cut
      }
      foreach piece $pieces {
        lappend text [format "%sRECT  %s ;" $indent [join [lmap value $piece {format %.3f [expr {$value / double($units)}]}]]]
      }
    } else {
      lappend text $line
    }
  }
  if {$shapes == 0} {
    puts stderr "views: no obstruction shape found in the abstract"
    exit 1
  }
  set channel [open $views/isu_top.lef w]
  puts -nonewline $channel [join $text \n]
  close $channel
  puts "views: notch cut out of $cut of $shapes obstruction shapes"

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/isu_top.spef
}
read_spef $views/isu_top.spef

# The top's SDC has no branch for views, so its clock pins get the 60 ps
# clock slew limit here, as the slice's do in its own SDC.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_input_transition 60 [get_ports {core_clk ring_clk}]

# timing model
report_worst_slack -max
report_worst_slack -min
report_clock_latency -include_internal_latency
source flow/slice/view_models.tcl
view_models $views $corner isu_top

# Where a clock's earliest or latest sink is a slice, write_timing_model
# takes the network delay to the slice's pin and leaves out the slice's own
# insertion, so that a fast view had its core_clk minimum above its maximum.
# The four clock tree arcs of each model are dropped, and
# report_clock_latency above gives the insertion with the slices' own.
foreach path [list $views/isu_top_$corner.lib $views/isu_top_${corner}_hold.lib] {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set count [regsub -all {timing\(\) \{\s*timing_sense : [a-z_]+;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*\}} $text {} text]
  if {$count != 4} {
    puts stderr "views: $count clock tree arcs found in $path, expected 4"
    exit 1
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}
