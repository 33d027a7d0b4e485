source flow/slice/corners.tcl

# slice views
# From placement on, the top times each slice through the views of its own
# corner, written from the routed slice: max delays through the view, which
# sign-off reads, and min delays through the hold view, whose clocked output
# arcs come from the earliest arrivals (flow/slice/view_models.tcl).
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/isu_slice/views"}]
foreach corner $corners {
  if {![file readable $slice_views/isu_slice_${corner}_hold.lib]} {
    error "corners: there is no hold view $slice_views/isu_slice_${corner}_hold.lib"
  }
  read_liberty -corner $corner -max $slice_views/isu_slice_$corner.lib
  read_liberty -corner $corner -min $slice_views/isu_slice_${corner}_hold.lib
}
