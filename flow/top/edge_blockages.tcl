# Routing blockages along the obstructions' edges
#
# The detailed router can put a wire where it meets the edge of an
# obstruction and break a spacing rule with it: on top-eco-6 an M7 wire on
# the track just inside a slice's pin edge dropped a via whose M6 landing
# reached 72 nm into the slice's obstruction, and an M2 line end touched the
# notch's left edge. Routed again among the old wires or from the old guides,
# such nets went back to the same edges. So the floorplan keeps every
# routing layer that carries no pin on an edge off a strip along it, before
# global routing, and the guides never lead there:
#
#   - a slice's left and right edges (its pin edges, pins on M4 and M6): M2,
#     M3 and M5 in a strip outside the edge, and M7, which runs over the
#     slice, in a strip on both sides of it; a placement blockage of the
#     same strip keeps cells, whose pins the blocked layers would reach,
#     off it. The long edges hold no pins, nothing inside a slice is reached
#     across them, and M7 crosses them, so they get none;
#   - the notch's left edge (M2S pins on M4 and M6): M2 and M3;
#   - the notch's lower edge (ring, completion, clock, reset and scan pins on
#     M5): M2, M3, M4, M6 and M7.
#
# The notch's strips lie inside the core's 2.16 um band along the notch,
# where no row stands. Unlike a slice's pins, which lie inside the slice's
# obstruction, the top's own pins on the notch's edges are 0.24 um long and
# lie inside the strip, so a strip on a layer next to a pin's layer takes away
# every via onto it. With M5 and M7 blocked at the left edge, top-route-5's
# detailed route left 22 spacing markers where wires reached the 650 dense
# M2S pins in their own layer. Those layers stay open there, so that M4 pins
# are reached from M5 and M6 pins from M5 and M7. The lower edge's pins,
# reached in their own layer only, left no marker there. The caller has read
# the database; the blockages stay in it through every later stage.
# EDGE_STRIP_UM sets the strip's width.

set edge_strip_um [expr {[info exists ::env(EDGE_STRIP_UM)] ? $::env(EDGE_STRIP_UM) : 0.3}]

proc edge_blockages {strip_um} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {round($strip_um * $dbu)}]
  set count 0
  set block_layer {{layer lx ly ux uy} {
    upvar 1 block block tech tech count count
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "edge blockages: there is no layer $layer"
    }
    odb::dbObstruction_create $block $tech_layer $lx $ly $ux $uy
    incr count
  }}

  # slices
  set slices 0
  set placement 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    incr slices
    set box [$inst getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    foreach {edge outside} [list [$box xMin] -1 [$box xMax] 1] {
      set far [expr {$edge + $outside * $strip}]
      set near [expr {$edge - $outside * $strip}]
      set lo [expr {min($edge, $far)}]
      set hi [expr {max($edge, $far)}]
      foreach layer {M2 M3 M5} {
        apply $block_layer $layer $lo $y0 $hi $y1
      }
      apply $block_layer M7 [expr {min($far, $near)}] $y0 [expr {max($far, $near)}] $y1
      odb::dbBlockage_create $block $lo $y0 $hi $y1
      incr placement
    }
  }
  if {$slices == 0} {
    error "edge blockages: the floorplan holds no slice"
  }

  # notch
  # The notch is the obstruction that reaches the die's upper right corner.
  set die [$block getDieArea]
  set notch {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]
        && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]} {
      set notch [list [$box xMin] [$box yMin]]
      break
    }
  }
  if {$notch eq ""} {
    error "edge blockages: the floorplan has no notch obstruction"
  }
  lassign $notch notch_x notch_y
  foreach layer {M2 M3} {
    apply $block_layer $layer [expr {$notch_x - $strip}] [expr {$notch_y - $strip}] $notch_x [$die yMax]
  }
  foreach layer {M2 M3 M4 M6 M7} {
    apply $block_layer $layer [expr {$notch_x - $strip}] [expr {$notch_y - $strip}] [$die xMax] $notch_y
  }
  puts [format "edge blockages: %d routing strips and %d placement strips of %.2f um at %d slices and the notch from (%.2f, %.2f)" \
    $count $placement $strip_um $slices [expr {$notch_x / double($dbu)}] [expr {$notch_y / double($dbu)}]]
}

edge_blockages $edge_strip_um
