set level isu_slice
set corners {slow typical fast}
source flow/slice/corners.tcl
source flow/common/fix_route.tcl
