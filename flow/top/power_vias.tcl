# Removes the power vias between M7 and M8 that stand partly outside either
# strap of their net.
#
# Over each slice the M7 straps belong to the slices' macro grid and end at
# the slice's edge, and where an M8 strap crosses that edge pdngen still puts
# a via array on the 28 nm that the two straps share. The array is 32 nm
# tall and stands 4 nm outside the M8 strap, which the deck reports as
# V7.AUX.1 (V7 must be inside M7 and M8): 49 such arrays on VSS in
# top-route-3, those listed at y = 355.9 um. Each carries a sliver of
# current beside the full arrays along the same M7 strap, so the arrays are
# removed rather than the straps changed.
proc remove_partial_power_vias {block {bottom_layer M7} {top_layer M8}} {
  set removed 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "power_vias: no net $net_name"
    }
    set bottom_shapes {}
    set top_shapes {}
    set vias {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          if {[[$via getBottomLayer] getName] eq $bottom_layer && [[$via getTopLayer] getName] eq $top_layer} {
            lappend vias $shape
          }
          continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        switch -- [[$shape getTechLayer] getName] \
          $bottom_layer {lappend bottom_shapes $box} \
          $top_layer {lappend top_shapes $box}
      }
    }
    foreach shape $vias {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[box_inside_any $box $bottom_shapes] && [box_inside_any $box $top_shapes]} continue
      odb::dbSBox_destroy $shape
      incr removed
    }
  }
  return $removed
}

proc box_inside_any {box shapes} {
  lassign $box x0 y0 x1 y1
  foreach shape $shapes {
    lassign $shape sx0 sy0 sx1 sy1
    if {$x0 >= $sx0 && $y0 >= $sy0 && $x1 <= $sx1 && $y1 <= $sy1} {
      return 1
    }
  }
  return 0
}
