ECO stage on the routed top of top-route-3: full detailed route
==============================================================

The ECO stage ran again on the routed top of top-route-3, timed through the
views of the finished slice of slice-route-10 (before the slice's own ECO
stage), with eight threads, outside the make flow in a folder of its own.
The change from top-eco-1: after the incremental global route, every
signal wire is removed and the detailed route starts again from the guides,
those of the route stage on the nets that the ECO left alone and the
incremental global route's on the others (``flow/common/eco.tcl``). The
detailed route of the route stage converges from the same guides
(top-route-3: 30,528 violations after the first pass, 0 after the tenth).

Repair
------

The trunk rebalance and repair were as in top-eco-1, since neither
changed: setup -7.4 ps at SS, hold +10.1 ps at FF and 26 pins over the slew
limit on the stage's estimate, 285 new cells, 150 resized, 856 nets routed
again.

Detailed route
--------------

The router's violations by pass::

   30,855  4,699  3,757  475  265  218  144  64  10  10  10  6  6  6  6  6
   13  9  9  9

(39 minutes in all on eight threads). Its last report holds 9 violations in
two places:

- M3 at (272.4, 215.5) um: ``net26205`` against a VSS rail (spacing, end of
  line, end-of-line keep-out);
- M6 at (269.1, 198.1) and (269.1, 207.5) um, on the right edge of
  ``u_slice3``: ``slice_cpl_data[1615]`` short to the slice's obstruction and
  against ``slice_cpl_data[2023]``.

A trial from that database removed the wires of the three signal nets that
the report names and ran the router again (``flow/common/route_repair.tcl``):
28, 12, 15 and 0 violations in four passes, 21 minutes in all, most of it
in the first pass, which visits every tile. The ECO stage now does this
after its detailed route, at most twice, while violations are left.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure, SS unless given
     - before the stage, extracted
     - after repair, the stage's estimate
     - after the detailed route, extracted
   * - setup
     - -26.1 ps (``u_slice0/media_rsp_valid``)
     - -7.4 ps (``u_slice5/media_rsp_valid``)
     - -8.4 ps, TNS -16.0 ps
   * - hold, SS
     - -12.4 ps
     - +20.4 ps
     - +20.6 ps
   * - hold, FF
     - -26.6 ps
     - +10.1 ps
     - +8.8 ps
   * - pins over the slew limit
     - 198
     - 26
     - 40

The extraction after the route was taken before the route repair trial, so
it describes the database with 9 violations; the three nets rerouted by
the trial were not extracted again.

The worst setup path after repair is ``media5_rsp_valid`` into
``u_slice5``: the input's external delay of 560 ps counts from the top's
registers' clock (701.0 ps at SS), the port's own path is 29 ps, and the
slice's view asks 213.0 ps of setup at its clock pin, which arrives at
285.7 ps. The path is the port budget against the slice's pin arrival; it
is timed again with the views of the slice after its own ECO stage.

Not measured: sign-off on this database, which stays a trial; the make
flow's top ECO runs on the views of the slice after its ECO stage.
