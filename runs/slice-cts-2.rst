Slice clock tree with repeaters on long clock wires
===================================================

The tree of the first run was rebuilt without non-default rules, and
``repair_clock_nets -max_wire_length 50`` put 37 repeaters into 24 clock nets
before the macros were hung on their leaves::

   [INFO RSZ-0047] Found 24 long wires.
   [INFO RSZ-0048] Inserted 37 buffers in 24 nets.
   clock pin slew typical worst 54.122349 at u_regs.error_dpa[32]$_SDFFE_PN0P_/CLK

The regfiles' ``rclk`` and ``wclk`` read 52.3 ps at the typical corner and the
64x256 macros' ``clk`` 30.6 to 35.1 ps. Latency to the registers is about
390 ps at the slow corner, 165 ps of it in the delay buffers that balance the
ungated registers against the eleven gated trees.

The repeaters moved some branches away from the balanced arrival, so hold
repair needed 648 buffers where the first tree needed 86, nearly all on scan
paths (``SI`` pins) between registers of different gated trees::

   0     |   0 |   0 | 0 | +0.0% | -126.802 | -62941.809 | u_request.allocated_data[309]$_DFF_P_/SI
   final |  27 | 648 | 0 | +3.0% |   10.009 |      0.000 | u_response.response_data[134]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup slack
     - worst hold slack
   * - SS
     - +10.7 ps (``scan_en`` to ring-domain ``SE``, 1250 ps bound), +21.6 ps on ``core_clk``
     - +6.1 ps
   * - FF
     - +260.8 ps
     - +2.2 ps

Setup repair stopped 13 endpoints short of the 25 ps stage margin, all on the
scan enable tree. Total negative slack is 0 at both corners. Cell area with
the macros is 10,814 um2, 58% of the core.

Not checked here: slew and skew with routed parasitics, and clock skew at the
port registers, which sign-off measures.
