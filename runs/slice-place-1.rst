Slice placement
===============

The slice was floorplanned, given its power grid, scan-swapped, placed with
timing-driven global placement and repaired at the slow corner, from the
first synthesis (18,580 cells). The floorplan document derives its size.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 242.68 x 80.00 um
   * - placed cells, taps aside
     - 22,784 (2,576 taps)
   * - utilization (cells, taps and macros over the core)
     - 54.9%
   * - worst setup slack, SS, placement parasitics
     - +67 ps
   * - total negative slack
     - 0
   * - placer's congestion estimate
     - 1.53 weighted, 19.7% of tiles over

The first repair left -2.2 ns on the scan enable, which the repair had
buffered as a chain of about 20 buffers. A maximum fanout of 24 in the repair
session builds it as a tree, and setup repair then runs with ``scan_en`` held
at 0. An inclusive region meant to keep the age matrix beside the completion
buffers made global placement diverge (``GPL-0305``), so it was taken out and
the matrix sits above the register files.

The worst path after repair::

   Startpoint: media_req_ready (input port clocked by core_clk)
   Endpoint: u_issue.credits_used[2]$_SDFF_PN0_
                                 67.0   slack (MET)

``signoff run --early`` on this database passed lock, placement (taps),
constrained, exceptions and sdc, and the floorplan check passed. The
congestion estimate was the warning that slice-route-1 confirmed: global
routing overflows over the inner macros.
