Top clock tree on trial slice views
===================================

The top's clock tree stage was brought up before a routed slice existed. It
ran on a copy of the placed top of the first outline (top-place-1, 601.35 um
box) with slice views written, one corner a session, from the clock tree
database of the first outline's slice and its placement parasitics. The
figures are therefore estimates of the method, not of the final top. Three
threads.

The first versions failed, and each failure changed the script:

.. list-table::
   :header-rows: 1

   * - attempt
     - what happened
     - change
   * - tree builder with the trunk and register nets listed (``-clk_nets``)
     - the nets behind the top's clock gates got no tree (``CTS-0179`` on
       over 1,000 registers)
     - the stock tree is built first with the slice pins taken off the
       clock nets
   * - second tree builder pass on the trunk nets alone
     - ``CTS-0065`` (characterization table out of range)
     - the trunk is built by script as a star with repeaters
   * - arrivals read with ``at_vertex`` from the sign-off SDC procedures
     - no arrival at a macro pin or buffer output
     - the worst rising arrival from the timing graph, after a timing update
   * - padding after a branch buffer
     - the small pad then drove the long branch wire, overshot, and the
       latest branch moved up every round
     - pads go ahead of the branch buffer, and the branches are matched
       to within one pad
   * - padding ahead of the tree builder's root only
     - the clock pin's net has more loads than that root, and the mean
       register arrival moved 3 to 9 ps a round
     - the pad goes ahead of every register load of the pin's net, with the
       largest delay cell while the gap exceeds 60 ps

With these changes the trunk arrived at the eight slice pins between 291 and
309 ps at the slow corner, and the register branch was delayed from 361 ps to
731 ps to meet the slice registers at 727 ps (pin arrival plus an insertion
delay of 427 ps). ``ring_clk``: trunk 280 to 299 ps, registers 378 ps
against 358 ps.

Setup repair after the tree ended at -46 ps (functional mode) on a media
response valid passing from the top's port buffer to ``u_slice5``, against
the trial views. Hold repair started from 10,316 endpoints at -106 ps and
inserted 9,325 hold buffers, which took the top from 51% to 52% of its area
and left -24 ps. The tree builder's report gives 681 ps of setup skew: the
register branch's 370 ps of padding sits ahead of some loads of the clock
pin's net that are not registers of the ungated tree, and the input ports,
whose delays count from the mean register arrival, meet registers far from
that mean. Both are open for the top's next tree. The
slice's insertion delay of about 430 ps is the largest single figure here:
the slice's tree builder put nine delay buffers ahead of its ungated branch
to match the branches behind clock gates, and the top then delays its own
registers by the same amount.
