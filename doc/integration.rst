Lewisia-ISU integration notes
=============================

Lewisia-ISU is delivered as one hard block, ``isu_top``, with the eight
``isu_slice`` instances inside it. It is L-shaped. The CXL link controller sits
in the notch and abuts the block on the notch's two inner edges, and the eight
media channel controllers connect on the outer edges, each beside its own
slice. The ports, the register ring and the resets are specified in the
Lewisia-ISU ports and registers document, and the sizes below are derived in
the Lewisia-ISU design plan.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and relation
   * - ``core_clk``
     - 1.25 ns
     - the DDR5-6400 channel controllers' clock at 1:4, and the clock of the
       host ports and of every media port
   * - ``ring_clk``
     - 10 ns
     - the ring master's clock, asynchronous to ``core_clk``

Because ``core_clk`` is the DDR5 controllers' own clock, the media ports are
synchronous and need no crossing. Every media port, DDR5 or nonvolatile, must
therefore be presented on ``core_clk``. In scan shift both clocks run at 10 ns
with ``scan_en`` at 1.

The block's timing assumes the following share of each cycle outside it,
counted from the mean clock arrival at the block's port registers. The chip's
clock tree must bring the link and channel controllers' registers to that
arrival, which the block's Liberty gives.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay outside the block
   * - ``host_*`` (link controller abuts)
     - 500 ps
   * - ``media*``
     - 560 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 4 ns


Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and
released at any time, each alone or both together. ``core_rst_n`` must stay
low for at least 8 ``core_clk`` plus 4 ``ring_clk`` cycles (50 ns) and
``ring_rst_n`` for at least 6 ``ring_clk`` cycles (60 ns), with both clocks
running throughout.

The link controller and the channel controllers must hold no transfer across a
core reset. The simplest way is to reset them with ``core_rst_n``.
Otherwise they must keep these rules:

- a transfer offered when ``core_rst_n`` falls is withdrawn, and may already
  have been taken and lost
- every request outstanding at the unit when ``core_rst_n`` falls is lost and
  gets no completion, so the link controller reports it as failed to the host
- a channel controller never answers, after the reset, a request that it
  received before it, since its slot number may already belong to a new
  request

After a reset every ready stays low until the logic behind it is out of
reset. The controllers simply wait for ready. After a scan shift both resets
must be applied before functional use.


Ring master
-----------

The ring master sends frames on ``ring_in`` and receives them on ``ring_out``,
both on ``ring_clk``. Frame format, node order and responses are given in the
ports and registers document, Register ring. The master must:

- keep one access outstanding on the whole ring, sending the next frame only
  after the complete response to the previous one
- send the two words of a frame in consecutive cycles
- take a word from ``ring_out`` in every cycle, since it has no ready
- on ``ring_in_ready`` falling, treat every outstanding access as failed,
  abandon any partial frame and start again with a new frame once
  ``ring_in_ready`` is high
- repeat an access answered busy, and treat error as a failed access
- expect error from a node for up to 4 ``ring_clk`` cycles after
  ``core_rst_n`` rises


Outline and pins
----------------

The block's bounding box is about 588 x 540 um (est.). The notch for the link
controller is its upper right quadrant, about 294 x 270 um. The sizes are
estimates until the first synthesis, and the hand-off LEF gives the final
outline.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
   * - ``host_req_*``, ``host_rwd_*`` (M2S)
     - notch's left edge, near the inner corner
     - M4
   * - ``host_ndr_*``, ``host_drs_*`` (S2M)
     - notch's bottom edge
     - M5
   * - ring, clocks, resets and scan
     - notch's bottom edge, beside the inner corner
     - M5
   * - ``media0_*`` to ``media5_*``
     - left edge, channel 0 at the top
     - M4 and M6
   * - ``media6_*``, ``media7_*``
     - right edge, channel 6 at the bottom
     - M4 and M6

Each media channel's 1,090 pins span the 80 um height of its slice at a
two-track pitch. The block routes signals on M1 to M7 and carries its power
mesh on M8 and M9 over its whole area, so the chip routes nothing across it.


Power
-----

The block has one supply pair (VDD, VSS), always on. Its M8 and M9 mesh is
fed at bump sites on M9, and the chip's bump map must place VDD and VSS bumps
over those sites. Static IR drop is at most 2.5% per rail from the bumps to the
cells, shared as 1.75% in the top's grid and 0.75% inside each slice. The drop
in the package and bumps is the chip's own. The macros draw 15 mW per slice,
120 mW in all. The logic's power comes from the throughput workload's activity
and is recorded with the sign-off runs.


Hand-off views
--------------

``make handoff`` builds the views from the signed-off databases into
``build/handoff/isu_top/``, with the slice's own views in
``build/handoff/isu_slice/``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the full layout of ``isu_top`` with the eight slices merged
   * - LEF
     - abstract of ``isu_top`` with its pins, obstructions and outline
   * - Liberty
     - timing model of ``isu_top`` for each corner (slow SS 0.63 V 100 C,
       fast FF, typical), one corner per file
   * - netlist
     - Verilog of ``isu_top`` and ``isu_slice``, with scan inserted
   * - SPEF
     - parasitics of each level from the kit's single extraction rule set
   * - SDC
     - the constraints of modes ``func`` and ``shift``

Each Liberty view is written with no driving cell on the clock ports, so the
chip's own clock driver is counted once. The SRAM macros inside have a
typical-only model with a 10% derate, so the timing and power of paths through
them are estimates.
