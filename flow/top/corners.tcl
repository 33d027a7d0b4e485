source flow/slice/corners.tcl

# slice views
# From placement on, the top times each slice through the view of its own
# corner, written from the routed slice.
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/isu_slice/views"}]
foreach corner $corners {
  read_liberty -corner $corner $slice_views/isu_slice_$corner.lib
}
