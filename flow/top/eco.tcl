set level isu_top
set corners {slow fast}
source flow/top/corners.tcl
set eco_clock_changes flow/top/rebalance.tcl
source flow/common/eco.tcl
