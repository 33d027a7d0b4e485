Flat timing and slack correlation restored
==========================================

Flat timing in shift mode read ``isu_top_shift.sdc``, which holds ``scan_en``
at 1. The timer passes no rising edge through an ICG whose test enable is
held at 1, so every register behind an ``isu_clock_gate`` had no clock in the
shift runs and none of its paths was timed. The script ran no ``check_setup``
and judged only worst slack and annotation, so the shift runs could pass with
most of the design untimed. Slack correlation measured hold optimism after
the tree and at global route but skipped every failure test for hold.

Flat timing
-----------

Shift mode is now timed with ``scan_en`` free, as the flow's hold repair
times it (``unset_case_analysis`` after the shift constraints are read). In
both modes a run fails on any pin that ``check_setup -no_clock`` or
``check_setup -unconstrained_endpoints`` lists, and on any register clock pin
without a rising-edge clock arrival. The last test is needed because
``check_setup -no_clock`` counts a register as clocked once the clock network
reaches its pin, and it found none of the registers behind the held gates.
Each ``check_setup`` report is read line by line, and a line that cannot be
read, or a count or result that disagrees with the listed pins, stops the
run. The lists go to ``setup.rpt`` and the counts to the figures line.
``FLAT_SDC`` replaces the mode's constraints for a case.

No layout exists yet, so the script was run on the synthesized netlists of
both levels (``make synth-slice synth-top`` in a separate build folder, from
the working tree of the time) with an empty extraction. Their slack and
annotation fail as expected without wires. Only the counts below mean
anything. The first row is a copy of the script with the case value left on.

.. list-table:: Flat timing on the synthesized netlists, 59,388 register clock pins
   :header-rows: 1

   * - run
     - ``check_setup`` unclocked
     - no rising clock edge
     - unconstrained endpoints
   * - shift slow, ``scan_en`` held at 1
     - 0
     - 37,044 (26,720 in the slices)
     - 30,436
   * - shift slow and fast, ``scan_en`` free
     - 0
     - 0
     - 0
   * - functional slow and fast
     - 0
     - 0
     - 0
   * - case ``flat_timing_gate_held.sdc``
     - 0
     - 3,340
     - 2,801

The case holds the enables of the clock gates of ``u_slice0`` at 1, and
``make flat-timing-cases`` sees it fail::

   shift slow setup worst -18572.9 ps  tns -16796288.0 ps  failing endpoints 12593  across slices  -7469.7 ps  unannotated drivers 220843  partly annotated 2  unclocked 0  no rising clock 3340  unconstrained 2801
   flat timing: shift slow: worst setup slack -18572.9 ps; 3340 register clock pins without a rising clock edge, first u_slice0/u_completion.cpl_data[0]$_DFF_P_/CLK; 2801 unconstrained endpoints, first media0_req_addr[0]; 220845 drivers with loads lack parasitics, over 10

Slack correlation
-----------------

Hold now fails on the same terms as setup: more than 25 ps optimistic at any
of the 200 worst endpoints after the stage's hold margin from the technology
set-up (10 ps after the tree, 15 ps at global route), more than a tenth of
the endpoints missing after routing, or none to compare. Placement has no
hold comparison, since it has ideal clocks and no hold repair. Each failure
names its stage and check.

``make correlation-verdict-cases`` runs the comparison alone on a few
hand-made slacks in ``tests/cases/slack_correlation_slacks``. They pass with
the set-up's margins, and with the hold margins at -100 ps
(``slack_correlation_hold_margins.tcl``) the check fails::

   isu_slice cts hold: margin -100 ps, 3 endpoints compared, 0 missing, worst optimism 105.0 ps, 3 over 25 ps
   slack correlation: isu_slice: cts hold: 3 endpoints over 25 ps optimistic, worst 105.0 ps; global_route hold: 3 endpoints over 25 ps optimistic, worst 110.0 ps

The script before the change printed the same 105.0 ps on those slacks and
ended with ``every stage within 25 ps of the routed slack``.

Still to run
------------

None of this has run on a layout. Once the final databases exist,
``make flat-timing`` must be run on both levels' final netlists and
extractions, ``make slack-correlation`` on the placement, tree, global-route
and final databases and the final extraction of both levels, and
``make timing-cases`` for the cases that need them: the empty slice
extraction and the held gates for flat timing, and for slack correlation the
setup margins case, the new hold margins case
(``slack_correlation_hold_margins.tcl`` on the slice's databases) and the
level without databases. The held-gate case matches the gates by the pattern
``u_slice0/*u_icg*/ENA``, which has been tried on the synthesized netlist
only. The last recorded layouts (slice-eco-6 and top-eco-5) read hold
pessimistic at both stages and would pass. Older ones would not: slice-route-7
read hold up to 74.6 ps optimistic after the tree.
