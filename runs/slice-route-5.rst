Slice with the tag table behind the completion buffer
======================================================

Slice-route-4 left 1,217 tracks of global-route overflow, and its congestion
report named ``u_completion.tag_rdata`` in 949 of its entries. The tag table
stood at the right foot of the middle column with its pins facing in, so its
64 read data bits, which go to the completion register and the top port,
crossed its own body, where only M5 and M6 are free. The tag table is written
from the top port and read out to it, and only its read address comes from
the column, so it now stands 2 um behind the completion buffer's outer macro,
facing the top end (x = 238.62 to 246.98 um). The age matrix region ends at
the completion buffer. Global route also repairs slew before timing, since
placement had buffered the ready bits' fanout into the matrix for placement
wires, and at global route those nets reached 600 ps of slew at the matrix
gates in slice-route-4.

The committed flow ran from the floorplan, four threads to placement and
eight from the tree on.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - slice-route-4
     - slice-route-5
   * - placement
     - worst setup slack, SS, placement parasitics
     - +74.3 ps
     - +51.9 ps
   * - placement
     - utilization
     - 50.8%
     - 51%
   * - clock tree
     - hold buffers
     - 1,134
     - 3,788 (hold from -135 ps to +10 ps)
   * - clock tree
     - utilization
     - 53.5%
     - 54% (10,891 um2)
   * - global route
     - overflow
     - 1,217 tracks
     - 1,393 tracks
   * - global route
     - worst setup slack, SS, functional
     - -268.2 ps
     - -174.1 ps, TNS -6.9 ns
   * - global route
     - worst hold slack, FF, functional
     - -111.4 ps
     - -129.6 ps

The overflow moved rather than fell::

   M2 81  M3 227  M4 248  M5 449  M6 397  total 1,402 (1,393 in the report)

   x 150-160 um, y 40-50 um   V 249, H 192   age matrix nets over the corner
                                             of the completion buffer
   x 240-250 um, y 0-30 um    H 146, V 136   completion read data and tag
                                             read data behind the buffer

The first is the matrix column's right edge, where the matrix's own nets spill
over the completion buffer on M6 (capacity 8 a cell there). The column holds
1,318 um2 of cells in 3,083 um2 (43%), against 28% in the rest of the core.
The second is the tag table standing in the path of the completion buffer's
read data to the top port. A global route of the placed slice without a tree
gave 798 tracks, so the tree's 3,788 hold buffers add about 600.

The hold miss at global route is a clock wire, not a data path: the gated
tree of ``u_issue.line_clk`` reached 536 ps of slew and 179 ps of wire delay
at ``u_issue.line_dpa[40]``, because its branch buffers were moved to the
middle of widely spread loads. The setup miss is still the pick, from a ready
bit through the age matrix to the tag table's read address. No repair ran at
global route, since overflow remained.

Rejected trial
--------------

One trial moved the tag table to the top of the top end, narrowed the media
end from 11 to 8 um and kept a 4 um lane free of matrix cells beside the
completion buffer. A global route of its placement without a tree left 2,031
tracks, against 798 for this floorplan: the narrower media end overflowed at
its top (about 140 tracks), the tag table at the top still overflowed (about
270), and the queue's foot took the matrix's left edge (about 400). It was
dropped.

Detailed routing
----------------

Detailed routing started from the saved global route and converged at first,
then stayed near 760 violations at six minutes a pass::

   pass      0      1      2      3      4      5    6    7    8    9
   count 19,758  6,478  6,647  1,635  1,192  1,022  862  839  763  757

The count of slice-route-4 after its first pass was 20,749 (16,359 is the
progress line before the pass's final check), so that run was no worse than
this one when it was stopped. The passes are now limited to ten.

With ten passes the run ended at 680 violations, 547 of them within 20 um of
the completion buffer's upper left corner (x 140 to 160 um, y 40 to 60 um),
where global route overflowed most. They are M6 shorts (133), end-of-line
keep-outs on M4 to M6 (172) and via spacing on V5 (44).

Timing repair on the routed slice
---------------------------------

A scripted repair round was tried on the routed database before the finish:
extraction, clock-wire repair, setup and hold repair (1,318 hold buffers, 1,478
cells added or resized), legalization of the new cells alone, the wires of the
3,012 touched nets destroyed, an incremental global route and a detailed
route. Extraction before the repair gave -285.9 ps of setup and -119.7 ps of
hold. The repair's own estimate ended at +0.8 ps of setup and -12.7 ps of
hold, but the detailed route that followed reported 780,382 violations at 30%
of its first pass, which means that it was routing far more than the touched
nets, most likely because the incremental global route read back no guides
for the untouched nets of a routed database. It was stopped, and the slice
went to the finish without the round. Making this round work (or repairing
at global route on a full reroute, which the overflow prevented here) is the
next step for the slice's timing and electrical misses.

Finish and sign-off
-------------------

.. image:: slice-route-5.png

The picture shows the routed slice, with M6 (blue) running the length of the
slice over the four 64x256 macros.

The finish stage filled the rows, wrote the GDS, and extracted the slice.
Extracted timing, functional mode::

   setup  SS  -285.9 ps  u_slots.slot_ready[19] to u_completion.u_tag_table raddr_in[2]
   hold   FF  -119.7 ps  u_completion.cpl_data[301] to u_issue.line_dpa[21]/SI
   TNS    SS  -14.3 ns
   clock  setup skew 344 ps, core_clk

The first whole ``signoff run`` of the slice (about 38 minutes on eight
threads) passed bench, design, size, mutants, coverage, gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, antenna, power, ir, corners,
parasitics, sdc, constrained and exceptions on the routed layout, most of
them for the first time. Their pending rows had gone stale, which the tool
reports as a failure, so they were taken off the list. The open checks:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - ir
     - passes: VDD 0.447%, VSS 0.377% against the slice's 0.75% share
   * - slack
     - setup -286 ps (184 endpoints, -14.0 ns), hold -120 ps at FF (617
       endpoints), output setup -227 ps on ``media_req_addr``
   * - clocks
     - clock pin slew 493 ps at TT on the gated ``u_issue.line_clk`` branch
       (34 pins), core port register skew 201 ps against 62.5 ps
   * - electrical
     - 3,538 pins over the 320 ps slew limit at SS (worst 985 ps)
   * - routing
     - 680 router violations, 231 shorts, at the completion buffer corner
   * - drc
     - 100 spacing markers in the deck's 44 sampled windows, all at the same
       corner
   * - lvs
     - 46 shorts, VDD to VSS among them, from the same violations

The slew and slack misses come from the missing repair after global route.
The routing, DRC and LVS misses are the one corner at (152, 47) um.

Own checks on the final slice: scan flush passes (5 chains, 1,395 bits), the
four-state reset passes (6 outputs, 800 cycles), the SLVT share is 7.01%.
The RC fit to this extraction gives resistance within 0.6% on every layer and
capacitance within 4.3% except M5 (-8.7%), which misses the 5% bound. Slack
correlation fails: at the 200 worst endpoints, placement was up to 364 ps
and the tree stage up to 337 ps optimistic against the routed slack.
