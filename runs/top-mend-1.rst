Top mend stage, blockages round the markers
===========================================

top-eco-6 ended with three router markers that its fix stages kept: a short
of ``net12999`` with ``u_slice4``'s obstruction on M6 at the slice's right
edge, and an M2 spacing marker of ``net3033`` against the notch's
obstruction, reported twice. The mend stage (``flow/top/mend_route.tcl``)
ran through make on ``fix.odb``, eight threads, with the ECO stage's report
as its list of markers::

    mend:   Short on M6 at (269.0450, 147.8400) - (269.1440, 147.8720): net12999
    mend:   Metal Spacing on M2 at (319.1270, 326.2680) - (319.1440, 326.2860): net3033
    mend: 9 blockages of 0.5 um round the violations

Both markers are where a wire meets the edge of an obstruction. The
M7 wire of ``net12999`` runs on the track at x = 269.072 um, 72 nm inside
the slice's edge, and drops through a via whose M6 landing lies in the
slice's M6 obstruction on its way to the M4 pin ``req_data[5]`` at the
edge. ``net3033`` is a repeater net from below the notch to above it; its
M3 runs up the notch's left edge on the last track (x = 319.113 um) and its
M2 line end at the top of that run reaches the edge.

Route
-----

The route among the old wires stopped in its first pass::

    [ERROR DRT-1231] Pin u_merge_upper_first.u_fifo.entry\[96\]$_DFF_P_/SE does not have access point

The flop stands at (283.1, 273.8) um, far from both markers, and its scan
enable net was not touched; the cell had taken a slower threshold voltage
in the first fix stage, as on slice-fix-2. The stage then removed the wires
of all 82,281 signal nets and routed them again from their guides with the
blockages in place, which took 30 minutes. Its last passes stood at five
markers:

.. list-table::
   :header-rows: 1

   * - marker
     - net
     - place (um)
   * - M6 short with ``u_slice4``
     - ``net12999``
     - (269.05, 148.61), 0.77 um above the blocked box
   * - M2 spacing to the notch, twice
     - ``net3033``
     - (319.13, 308.68), on the same edge 17.6 um lower
   * - M6 spacing to the notch, twice
     - ``clknet_4_9__leaf_ring_clk``
     - (319.08, 275.97), on the notch's left edge

Timing after the route, extracted, on the finished slice's views: setup
+15.5 ps at SS, hold +9.0 ps at FF (+26.1 ps at SS), no pin over a slew or
capacitance limit. The stage took 58 minutes in all.

Result
------

The blockages moved each marker along its edge, since the guides still led
the nets to it. The layout was not used: the sign-off ran on top-eco-6,
whose two markers stand in the pending list. The next attempt,
top-mend-2 below, blocks strips along every slice's left and right edges on M7
and inside both edges of the notch on the layers that carry no pins there.
No layout picture was taken, since the database was overwritten by that
attempt.

Second attempt (top-mend-2)
---------------------------

The stage was given 27 strips of 0.3 um, beside the same 9 boxes::

    mend: 27 edge strips of 0.3 um, notch 319144 269920 638288 539840

Sixteen lie on M7 across the left and right edges of the eight slices, and
eleven inside the notch's two edges: M1, M2, M3, M5 and M7 on its left edge,
where the M2S pins are on M4 and M6, and M1 to M4, M6 and M7 on its bottom
edge, where the S2M, ring and clock pins are on M5. No standard cell of the
top touches a notch strip. The route among the old wires stopped again on
DRT-1231 at the same pin, and the route from the guides was stopped by hand
in its first pass, on six threads beside the top's sign-off::

    Completing 10% with 3447 violations.
    Completing 50% with 17609 violations.
    Completing 70% with 26558 violations.

The two attempts agreed at 10% of the first pass, and top-mend-1 ended that
pass with about 5,950 violations; top-mend-2 had four times as many at 70%,
and took 12 minutes to get there against about 6 for the whole pass of
top-mend-1. The cause was not found. The mend stage stays in the tree as
these two attempts ran it (``make build/isu_top/mend.odb``); the top's
finish reads ``fix.odb``, and no layout of either attempt was finished.
