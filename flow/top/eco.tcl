set level isu_top
set corners {slow fast}
source flow/top/corners.tcl
set eco_clock_changes flow/top/clock_changes.tcl
source flow/common/eco.tcl
