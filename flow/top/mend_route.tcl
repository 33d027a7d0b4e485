set level isu_top
set corners {slow typical fast}
source flow/top/corners.tcl
source flow/common/mend_route.tcl
