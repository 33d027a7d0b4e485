Slice tree with measured repeaters and delay stages
===================================================

slice-eco-8 failed sign-off's clocks check on a port skew of 72.2 ps at SS
against 62.5 ps: the ingress data gates' feeder hung on the tree's first
level through a repeater that the tree stage counted as one tree stage
(about 32 ps) and that took 96.4 ps at SS once routed. Five trials of the
tree stage ran on the placement of the flow of commit 720e931 (the 264.87 um
core, six threads), each read at the tree stage's own estimate (placement
parasitics, clock wires at M5) on the slow corner. The arrivals were read by
a scratch script outside the repository over every register that a path from
or to a port reaches with the scan enable free, 5,342 registers, since the
scan enable reaches every scan register: a superset of the 2,507 port
registers that sign-off counts.

.. list-table::
   :header-rows: 1

   * - trial
     - gated registers (min, max)
     - registers from the mean (earliest, latest)
     - more than 52.5 ps off
   * - 1: the rounds of 720e931, then repeaters, measured, and the rounds
       again with the measured delay per um, twice
     - 311.7, 440.7 ps
     - -47.9, +80.9 ps
     - 160
   * - 2: each buffer hung with its repeater, measured every round
     - 238.5, 399.2 ps
     - -105.2, +51.1 ps
     - 283
   * - 3: as 2, with up to three delay stages behind an early net
     - 358.3, 405.2 ps
     - -29.8, +47.0 ps
     - 0
   * - 4: as 3, with a repeater for each 60 um begun after the first
     - 308.4, 414.7 ps
     - -56.1, +50.7 ps
     - 160
   * - 5: as 4, the model fitted on repeater count and wire length
       (commit of this record)
     - 334.5, 377.6 ps
     - -16.5, +49.5 ps
     - 0

Trial 1 hung the buffers without their repeaters, whose long wires then
loaded the tree: the rounds saw the free registers at 399.6 ps, and once the
repeaters went in they stood at 354.1 ps, so every feeder aimed 45 ps too
late a mark. The ingress data registers came 81 ps late.

Trial 2 measured the tree as it stays, but one feeder at the right edge
(``clkbuf_feed_13``) swapped between the clock entry net, which left its
ingress data registers 105 ps early, and ``clknet_3_7_0_core_clk``, about
80 ps late, from the third round to the twelfth: the net between them,
``clknet_0_core_clk``, held its four buffers. Delay stages (BUFx4, each
measured at 26 to 31 ps) let an early net take such a buffer (trial 3).

Trial 3 still had single repeaters on ways of 204 and 220 um. Trial 4 split
every way into pieces of at most 60 um, and the delay per um alone then
modelled the 220 um way 45 ps short (159.4 ps measured). Trial 5 fits the
delay per repeater and per um by least squares: 33.2 ps a repeater and
0.270 ps/um, within 9 ps of every repeater measured. Its rounds settled in
four, the free registers at 340.0 to 402.0 ps (mean 357.1 ps), the memory
clock pins at 354.0 to 392.0 ps.

The latest registers in trial 5 are the ring node's read data on the free
tree (+49.5 ps), which the clock tree builder's own tree places, not the
hung buffers. The routed slice's arrivals come from the same placement in
the rebuild that follows.
