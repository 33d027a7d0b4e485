# The top's clock changes in its ECO stage: the trunk's branches to the
# slices are balanced again (flow/top/rebalance.tcl), and late port
# registers are brought nearer the mean (flow/top/clock_branches.tcl). The
# target leaves 10 ps under the sign-off's limit of 5% of the clock's period,
# as the fix stage's does.
source flow/top/rebalance.tcl
source flow/top/clock_branches.tcl
set_case_analysis 0 [get_ports scan_en]
foreach clock_name {core_clk} {
  set limit_ps [expr {0.05 * [get_property [get_clocks $clock_name] period]}]
  lassign [late_port_branches $clock_name [expr {$limit_ps - 10.0}] 20.0 150.0] joined leaves
  puts "clock_branches: $clock_name: $joined branches joined higher up, $leaves leaf buffers added"
}
unset_case_analysis [get_ports scan_en]
