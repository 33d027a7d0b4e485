set level isu_slice
set corners {slow fast}
source flow/slice/corners.tcl
# The stage moves no clock buffer. Moving the repeater of feeder 12 to the
# clock entry net on slice-route-10 left 224 endpoints under the hold
# margin (-65 ps at FF on the completion buffer's scan hops), whose 241
# hold buffers filled its corner of the die to 83%, and the detailed route
# stalled near 9,000 violations there (slice-eco-3).
source flow/common/eco.tcl
