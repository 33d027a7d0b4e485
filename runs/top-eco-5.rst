Top ECO stage on the signed-off slice, through the make flow
===========================================================

``make gds-top`` at commit 5eb5fa6 on the route stage's database of
top-route-3, eight threads, with the slice views of slice-eco-6 (the slice
that passes sign-off). The slice's ECO and fix databases were kept with
``make -o``, since the ECO procedures had changed after the slice's
sign-off only in how they find a net's database object (commit 5eb5fa6).
The ECO stage now repairs by span, routes its second repair's rounds again
and runs the detailed route for up to 64 passes (slice-eco-6).

The first make of this stage, at commit ff55a0f, stopped
in the repair by span: ``the slew report names net broadcast_data[1336],
which the database does not hold``. The database holds the net as
``broadcast_data\[1336\]``; the procedures now take the net's timing object
and ask for its database net (commit 5eb5fa6).

ECO stage
---------

From the stage's log (``build/isu_top/eco.log``)::

   before, extracted         setup -12.2 ps SS   hold -26.6 ps FF   198 slew pins SS
   rebalance: slice pins at 297.7 to 395.1 ps, mean 337.2 ps; u_slice0 +2 pads, u_slice6 -2, u_slice7 -1
   clock_branches: 1302 port registers, 2 branches joined higher up, 3 leaf buffers added
   repair of detoured nets: 28 nets, 1.00 to 1.06 times the slew limit
   after repair, estimated   setup  +6.5 ps SS   hold +10.1 ps FF    0 slew pins
   318 new cells, 147 resized; 919 nets to route again
   second repair: no net over a limit on the estimate
   the route stage's guides put back on 0 nets
   detailed route: 13 passes, 2,490 s, 0 violations
   after, extracted          setup  +5.7 ps SS   hold -1.6 ps FF    19 slew pins SS

The detailed route by pass::

   30,880  5,124  3,869  336  194  157  96  21  8  8  2  2  0

The hold miss at FF is one scan hop: from
``u_dispatch.g_branch[2].branch_data[226]`` (clocked at 377.6 ps at FF)
through its hold buffer ``hold28217`` (``HB4xp67_ASAP7_75t_R``, 45.9 ps) to
the SI pin of ``u_registers.weight_lower_first[1]``, whose clock arrives at
467.2 ps on the register tree (-1.6 ps; the next endpoint has +1.8 ps).

Fix stage
---------

Port register skew and slew as on the slice: 19 pins over the slew limit at
SS, 0 after 18 drivers went to a faster threshold voltage; no driver needed
a larger drive. Setup +5.0 ps at SS, hold -1.6 ps at FF.

Trial: slower threshold voltages on the hold miss's path
--------------------------------------------------------

A step for the fix stage that gives the cells on the path of each hold
miss a slower threshold voltage of the same layout (the launching register
``branch_data[226]`` is ``SDFHx1_ASAP7_75t_L``; the hold buffer is already
RVT), keeping a change while the worst setup slack stays above 0 and within
1 ps, was run on the ECO database with its extraction, four threads. It
found the two endpoints under 3 ps, and then made no change in 10 minutes,
where each trial swap retimes the whole top; it was stopped, and the step
is not in the flow. The hold miss stays open.

Partial sign-off and the project's own measures
-----------------------------------------------

``signoff run signoff/isu_top.toml -j 8 --only slack,electrical --out
build/signoff/isu_top.s12`` (24 minutes), which is no sign-off:

- electrical passes: no pin over the slew or capacitance limit;
- slack fails on hold at FF in both modes, -1.63 ps, the scan hop above,
  1 of 32,336 endpoints; setup +5.8 ps at SS.

On the final databases of both levels (slice-eco-6, top-eco-5):

- ``make flat-timing``: functional setup at SS -10.8 ps (6 endpoints, the
  worst from ``media5_rsp_valid`` into ``u_slice5``'s
  ``u_response.u_data_gate.u_icg_copy5``), functional hold at FF -8.8 ps
  (10 endpoints, from ``u_slice4``'s ``u_completion.cpl_data`` registers
  into ``u_merge_lower_first``'s FIFO entries), shift setup +286.6 ps,
  shift hold at FF +0.8 ps; -153.2 and -84.6 ps on top-route-2.
- ``make slack-correlation LEVEL=isu_top`` passes: setup after placement and
  the tree 31.3 and 112.8 ps pessimistic, 19.0 ps optimistic at global
  route; hold 19.8 and 10.8 ps pessimistic.
- ``make tech-fit`` on the top passes: every layer within 4.71% (M6
  capacitance), resistances within 0.16%. Its first run stopped when a
  second make generated the technology set-up at the same time (a missing
  ``staging/cells.tsv``); it was run again alone.
