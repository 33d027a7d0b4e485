First synthesis of both levels
==============================

Both levels were synthesized in OpenROAD-flow-scripts at the slow corner
(CORNER = WC) with LVT, RVT and SLVT cells, the stock adder map removed and
``-noabc``, and timed without wires against the functional SDC.

Slice
-----

With ``ENTRIES`` at 64, the top of its accepted range, the slice maps to
18,580 cells, 5,428 of them flip-flops, against the planned 25,000. The age
matrix holds one flop for each pair of slots (2,016), the five 512-bit data
registers hold 2,560 and control holds about 850. ``ENTRIES`` cannot grow
further, so the plan's slice size was re-derived from this count instead
(see the Floorplan document, Slice). No logic was added to reach the estimate.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - logic cells
     - flops
     - std-cell area (um2)
     - SLVT
     - worst setup slack
   * - ``isu_slice``
     - 18,580
     - n/a
     - 5,428
     - 2,745 (9,273 with macros)
     - 15.9%
     - +221.7 ps
   * - ``isu_top`` (first RTL)
     - 55,525
     - 51,024
     - 15,349
     - 7,949
     - 8.5%
     - -46.6 ps
   * - ``isu_top`` (merge revision)
     - 41,240
     - 36,665
     - 11,662
     - 6,062
     - 10.6%
     - +292.3 ps

The slice's worst path starts at ``media_req_ready`` (600 ps budget) and
ends at the write buffers' ``ce_in`` through 338 ps of logic.

Top
---

The first top RTL mapped to 51,024 logic cells, above the size check's
ceiling of 1.5 x 34,000 = 51,000, and failed setup before any wire. All 531
failing endpoints started at ``host_ndr_ready``::

   u_merge_hub.host_drs_data[*]   slack -46.6 ps   (about 750 ps of logic after a 500 ps input budget)

About 30,000 cells were the completion merge tree, where every merge input
held a 530-bit skid entry with its bypass multiplexer. The stages now hold
one two-entry output FIFO each, with registered grants to their inputs, and
the hub one FIFO per host channel, so the host readies only pop a FIFO. The
tree's shape, the weighted round-robin rules and the registered readies are
unchanged, and the bench still measures one completion a cycle.

Not checked here: wire delay, scan and clock-tree effects. The macros have a
typical view only, so paths through them are estimates.
