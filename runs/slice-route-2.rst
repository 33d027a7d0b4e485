Slice global route with a taller outline
========================================

Slice-route-1 showed that the two inner 64x256 macro columns of the 80 um
slice carry fewer horizontal tracks than the nets that cross them. This run
tested a taller slice at the same utilization, to global route only, from
copies of the committed scripts. The committed flow is unchanged.

At 54% a 96 um slice has a core about 198.3 um wide, and the committed
macro row (201.72 um) no longer fits, so the floorplan script stops::

   floorplan: macro row of 201.72 um leaves under 10 um at the ports

With the committed row and 10 um at each end, the tallest slice that fits is
about 85.6 um, which leaves a 37.7 um strip above the macros, short of the
roughly 15 um more that the track count of slice-route-1 calls for. The
tested outline (tall96) therefore stacks the two register files in one
column between the macro pairs (queue at the bottom, tag table above it,
pins facing a 12 um channel to their left), which shortens the row to
189.36 um and leaves 4.46 um of core at each end. The same global route step
(committed layer adjustments, congestion allowed so that the full table is
printed, ideal clocks) was run on the committed placement as a baseline.

.. list-table::
   :header-rows: 1

   * - figure
     - 80 um (committed placement)
     - 96 um (tall96)
   * - die (um)
     - 242.68 x 80
     - 202.61 x 96
   * - utilization
     - 54.9%
     - 54.7%
   * - setup WNS after placement, SS
     - +67.0 ps
     - +62.6 ps
   * - setup WNS at global route, SS
     - -9.2 ps
     - -6.0 ps
   * - overflow M2, M3, M4, M5, M6
     - 8,851, 784, 18,704, 1,384, 11,610
     - 277, 1,090, 1,214, 1,800, 684
   * - total overflow
     - 41,333
     - 5,065
   * - GCells over, horizontal, vertical tracks
     - 11,519, 20,772, 2,161
     - 3,524, 2,163, 2,902
   * - wirelength
     - 785,245 um
     - 661,039 um

The taller slice removes about 90% of the horizontal overflow, but it is not
routable yet. The remaining horizontal overflow (1,493 tracks) lies over the
stacked register-file column at x = 100 to 110 um, which is blocked up to
60.5 um. The vertical overflow lies at the left end, where only 4.5 um
separates the pins from the first macro (about 830), in the write pair's pin
channel (about 1,450) and at the right end (279).

A second idea, 20% partial placement blockages over the two inner macros at
80 um, made timed global placement diverge (``GPL-0305``), as the region for
the age matrix did before, so it has no route figures.

For the top, a 96 um slice makes the left column 6 x 96 + 60 = 636 um high
(540 um now) and the slice 202.61 um wide. No port changes.

The next floorplan moves the register-file stack to the end on the
top-facing side, where fewer nets cross, and closes the 4 um gap between the
pairs to widen the ends. Not done here: the clock tree, repair at global
route, detailed routing, hold and the other corners. The congestion picture
could not be written (``GUI-0078``), so this record has none.
