set level isu_top
set corners {slow typical fast}
# The ECO stage joins the branches of late port registers higher up the tree
# (flow/top/clock_branches.tcl); this stage then gives the clock cells above
# any port register still late a faster threshold voltage, as on the slice.
# On top-eco-3, before the ECO stage joined branches, five such changes
# moved the one register 188 ps from the mean by 13 ps only.
set fix_clocks {core_clk core_clk}
source flow/top/corners.tcl
source flow/common/fix.tcl
