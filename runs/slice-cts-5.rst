Slice tree with measured repeaters, delay stages and early branches
===================================================================

slice-eco-8 failed sign-off's clocks check on a port skew of 72.2 ps at SS
against 62.5 ps: the ingress data gates' feeder hung on the tree's first
level through a repeater that the tree stage counted as one tree stage
(about 32 ps) and that took 96.4 ps at SS once routed. Eight trials of the
tree stage ran on the placement of the flow of commit 720e931 (the 264.87 um
core, six threads). Trials 1 to 5 were read at the tree stage's own
estimate (placement parasitics, clock wires at M5) on the slow corner, by a
scratch script outside the repository, over every register that a path
from or to a port reaches with the scan enable free, 5,342 registers, since
the scan enable reaches every scan register: a superset of the 2,507 port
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

Trial 5 at global route
-----------------------

The flow's route stage on trial 5 read setup -39.2 ps and hold -138.0 ps at
global route, after its repair. Trial 5 had hung feeders 12 to 14 and the
repeaters of feeders 0 and 1 on the clock pin's and the clock entry's nets.
On the global route those nets carried 45.2 and 64.8 fF of wire: the clock
pin's net reached 212.6 ps of slew at SS, the input of the tree's root
(``clkbuf_0_core_clk``) 498.7 ps, and the root's output switched at
406.9 ps at SS, where the tree stage's estimate of trial 1, with
nothing hung on the trunk, had it at 169.1 ps. Everything hung on
the trunk came early by as much: the worst hold path at FF was clocked from
the clock pin through feeder 1's repeaters at 229.4 ps and captured at the
completion buffer's clock pin at 488.4 ps.

Trials 6 to 8
-------------

These were read over the 2,507 port registers that sign-off counts (the scan
enable held at 0), at the tree stage's estimate and on a global route of the
tree stage's database made by a scratch script with the route stage's layer
settings (before any repair at global route). The tree stage of 720e931 on
the same placement is the reference.

.. list-table::
   :header-rows: 1

   * - trial
     - from the mean, tree stage's estimate
     - from the mean, global route
     - more than 52.5 ps off, global route
     - setup, hold at global route
   * - 720e931
     - not read
     - -66.2, +85.4 ps
     - 925
     - -12.1, -22.7 ps
   * - 6: trial 5 with the trunk's nets left out
     - not read (gated registers 307.7 to 431.4 ps)
     - -77.3, +83.2 ps
     - 778
     - +92.8, -40.6 ps
   * - 7: as 6, with rounds on a global route in the tree stage
     - not read
     - -93.3, +130.7 ps
     - 849
     - +22.5, -22.0 ps
   * - 8: as 6, with two branch buffers beside the clock entry
       (commit of this record)
     - -39.3, +32.8 ps
     - -54.3, +43.9 ps
     - 30 (none over 62.5)
     - +42.4, -11.8 ps

Without the trunk, the feeders at the right edge, where the clock pin is,
had no net early enough: on ``clknet_0_core_clk`` and below, feeders 11 to
13 stayed 70 to 155 ps from their mark, in trial 7 even on the global
route's own estimate. The two branch buffers of trial 8 stand beside the
clock entry, on its net, and add no wire to the trunk. Its rounds end with
one feeder moving back and forth between two nets from the fifth round on,
which the limit of twelve rounds stops.

