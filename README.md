# Lewisia-ISU

Lewisia-ISU is the interleave and steering unit of a CXL memory expander. It
takes CXL.mem requests from the link controller, decodes each host physical
address to one of eight media channels (four DRAM and four nonvolatile) and
returns one completion for every request. It is built on ASAP7 at an 800 MHz
core clock as two levels: `isu_slice`, hardened once and placed eight times,
and `isu_top`, which holds the host interface, the eight address decoders,
the request broadcast and the completion merge.

![isu_top after its ECO stage and finish, with its eight slices (top-eco-3)](runs/top-eco-3.png)

The design is **not signed off**. The RTL now carries three mends of the
completion merge and the slices' buffer ports (busy-slice merge weights,
direct completions that pass the completion buffer, and a write hold that
lets a slice's queue drain), and no layout of that RTL has finished yet: every
layout figure below is from the RTL of commit a4ebc80, which the current RTL
no longer matches. On the current RTL the bench's four figures pass, and of
the new throughput cases all but one meet the specification: 4-way at 4 KB
over slices 0 to 3 at a media round trip of 200 cycles returns 47.7 GB/s
against 51.2 (`signoff/pending`, `slice_rate`). The RTL was frozen at commit 90a0924
(Lewisia-ISU plan, RTL freeze), and the pick register of commit b569028 is
the one change after freeze, with its reason in the plan.

The slice gives **SIGNOFF PASS** (29 checks, recorded in
`runs/signoff.csv`): the slice after its ECO stage, fix stage and finish,
rebuilt by make on the cached route stage of slice-route-10 (slice-eco-6,
commits 83ac261 to ff55a0f), with setup +24.6 ps at SS, hold +8.0 ps at
FF, no pin over the slew limit, port register skew 54.1 ps at SS, 50.0 ps
at TT and 51.2 ps at FF against 62.5 ps, clock pin slew 49.2 ps at TT,
routing, LVS and DRC clean and IR drop 0.47% on VDD and 0.48% on VSS. It
is not yet the verdict of a clean `make signoff`. The top's last whole run
is that of top-eco-3, recorded there too: 23 checks pass, among them
routing, DRC, LVS, hold and IR drop (0.66%). The top rebuilt on the slice
that passes (top-eco-5) routes clean in thirteen passes; a partial run of
slack and electrical, which is no sign-off, passes electrical and setup
(+5.8 ps at SS) and misses hold at FF by 1.63 ps on one scan hop. Flat
timing across the hierarchy on those layouts reads -10.8 ps setup and
-8.8 ps hold (from -153.2 and -84.6 ps). `signoff/pending` lists every open
check with its figure.

Since slice-route-9 and top-route-2 the layout has changed in these ways:

- The ECO stage repairs each net that `repair_design` leaves over the slew
  limit with repeaters spaced by its span and slew, routes again what its
  second repair's rounds change (they had routed nothing), and runs the
  detailed route for up to 64 passes: the slice's detailed route is clean
  after 28, where twenty had left 14 violations. The fix stage gives the
  last driver over a limit a larger drive and routes its nets again (one
  net on the slice, clean in two passes). The slice then passes sign-off
  (slice-eco-6).

- The ECO stage puts the route stage's guides back on the nets that it
  leaves alone before its detailed route, and runs its second repair in
  rounds. On the slice the detailed route then took 48 minutes against
  122, the slew pins after it fell from 37 to 4, and the router's
  violations in the age matrix from 15 to 3 (slice-eco-4, slice-eco-5).
- At the top, the ECO stage joins the branches of late port registers
  higher up the register tree and gives far registers leaf buffers of
  their own: `u_dispatch.req_valid[0]`, 189 ps after the port registers'
  mean, and two others. The fix stage then measures the worst port
  register 48.5 ps from the mean against its 52.5 ps target, and gives 41
  slew drivers a faster threshold voltage, after which no pin is over
  (top-eco-4).

- A fix stage between the ECO stage and the finish gives cells the next
  faster threshold voltage of the same layout, so that no wire moves: the
  clock cells above late port registers (on the slice two feeder buffers,
  port register skew at SS from 73.2 to 53.7 ps at sign-off) and the
  drivers of nets over their slew limit (slice 64 to 42 pins at SS; top 34
  to 1 in a trial). Routing nets again after the detailed route did not
  converge in the slice's age matrix (946 violations after eight passes),
  so the stage routes nothing (slice-fix-1).
- The ECO stage repairs slew a second time on the global route's estimate,
  since its incremental global route had moved long nets that repair had
  not touched down to M2 to M4 with detours. On the slice it takes the pins
  over the limit on that estimate from 38 to 0 at SS; the detailed route
  and extraction after it have not yet run (slice-fix-1).
- The top's ECO stage ran through the make flow on the slice views of
  slice-eco-3: extracted setup -6.9 ps at SS, hold +8.9 ps at FF, detailed
  route clean after nineteen passes; its finish removed the 49 partial
  power vias, and LVS and DRC pass (top-eco-3).
- The slice's global route keeps back a quarter of M2 and a tenth of M4 (a
  third and a fifth before), which ended the detours round the completion
  buffer. Extracted setup went from -605 ps to -235 ps, and detailed routing
  is clean after fifteen passes (slice-route-10).
- The slice's tree counts the repeater of a far feeder when it picks the net
  to hang it on, and the gated registers now come 13 ps after the free ones
  on the tree's estimate, against 43 ps. Port register skew at SS went from
  116 ps to 68.9 ps against 62.5 ps (slice-route-10).
- An ECO stage between detailed route and the finish repairs both levels on
  the routed layout's extraction and, in the top, pads the trunk's branches
  again toward the eight slice pins' mean. Its detailed route now starts
  again from the guides with every signal wire removed, and then routes
  again the nets that the router's last report names. On the top of
  top-route-3 that took the route from a stall at about 4,620 violations
  (top-eco-1) to 9 after twenty passes and 0 after the nets were routed
  again (top-eco-2, a trial outside the make flow). On the slice of
  slice-route-10 repair reaches setup +24.8 ps, hold +10.0 ps and 4 slew
  pins on its own estimate; the slice's feeder rebalance is taken out, since
  its clock move left 224 hold endpoints whose buffers crowded the
  completion buffer's corner and stalled the route (slice-eco-3).
- The top is placed and routed in detail on the grid derived from the
  slices' current: the tree tracks the slices at SS, TT and FF with 3,959
  hold buffers (12,253 in top-cts-2), and detailed route is clean after nine
  passes (top-route-3). Finished without the ECO stage, its sign-off run
  gives IR drop 0.66% and 0.64% against the top's 1.75% share, 1 LVS short,
  setup -26.1 ps and hold -26.6 ps at FF (top-route-3).
- The technology set-up keeps the date of files whose content is unchanged,
  so a change of the generator no longer reruns synthesis.

The slice views that the top's ECO stage, finish and sign-off read are now
written from the functional SDC without driving cells, as the hand-off
views are. Known weaknesses, not yet fixed: the flow's two-corner sessions read FF hold about 36 ps better than a session with the
fast corner alone, as sign-off runs it (slice-cts-4). The tree stage's hold
repair puts delay cells on shared input nets such as `cpl_ready`, whose
setup paths then miss: hold repair keeps a buffer while the worst setup
slack does not fall below its margin, and with scan_en free the worst path
need not be the one that the buffer lengthens. The ECO stage repairs hold in
functional mode first; the tree and route stages do not yet (slice-eco-2).
The ECO stage no longer routes the nets of the router's last report again,
since on the slice that raised 12 violations to 14 in 47 minutes
(slice-eco-3, slice-fix-1). It now puts the route stage's guides back on
the nets that it leaves alone, which its incremental global route had
rerouted to make room (544 on the slice), and the slice's ECO stage then
took about an hour (48 minutes of detailed route on six threads, against
122) and left 4 slew pins where it left 37 (slice-eco-5). With up to 64
passes its detailed route took 78 minutes to reach 0 violations
(slice-eco-6). The top's sign-off run alone took 4 h 44 min (top-eco-3),
so a clean `make signoff` does not yet fit in five hours.

| target | specification | measured | run |
|---|---|---|---|
| read throughput | 51.2 GB/s | 51.20 GB/s | bench `+test=workload`, RTL |
| write throughput | 51.2 GB/s | 51.20 GB/s | bench `+test=workload`, RTL |
| host request to media request | at most 9 cycles | 8 cycles | bench `+test=latency`, RTL |
| media read data to host completion | at most 9 cycles | 9 cycles | bench `+test=latency`, RTL |
| line and branch coverage | at least 90% | 100% and 100%, both levels | coverage in the landing checks |
| slice cells (size check) | at most 1.5 x 50,000 | 18,540 | slice-route-7 sign-off |
| top cells (size check) | at most 1.5 x 34,000 | 36,665 logic cells | synth-1c |
| slice utilization | 54% | 54% after detailed route (11,033 um2) | slice-route-10 |
| slice setup slack, SS | 0 at sign-off | +24.6 ps, extracted, after the ECO and fix stages (-235 ps before the ECO stage, slice-route-10) | slice-eco-6 sign-off |
| slice hold slack | 0 at sign-off | +8.0 ps at FF, extracted | slice-eco-6 sign-off |
| slice routing | no overflow at global route; detailed route clean | 0 tracks after 14 extra rip-up rounds, before and after repair (slice-route-10); 0 router violations after the ECO stage's 28 passes, sign-off routing and LVS clean | slice-route-10, slice-eco-6 sign-off |
| slice IR drop | 0.75% share of 2.5% | 0.47% VDD, 0.48% VSS, fed at the top grid's vias | slice-eco-6 sign-off |
| top IR drop | 1.75% share of 2.5% | 0.66% VDD, 0.64% VSS, static, at the 1,500 and 1,470 feed points; with the slice's, 1.13% on each rail (`make ir-share`, passed) | top-eco-3 sign-off |
| slice channels at the top | at most 12 um | 11.968 um (final top) | top-route-2, `make check-floorplan-final` |
| top setup slack, SS | 0 at sign-off | +5.8 ps, extracted, through the slices' views, after the ECO and fix stages, in a partial run | top-eco-5, partial run |
| top hold slack | 0 at sign-off | -1.63 ps at FF in both modes on one scan hop, 1 of 32,336 endpoints (missed) | top-eco-5, partial run |
| port register skew | within 5% of the period (62.5 ps) | slice 54.1 ps at SS, 50.0 ps at TT, 51.2 ps at FF; top 55.3 ps at SS, 37.7 ps at TT, 30.8 ps at FF after the ECO stage's branch changes (154.9 ps at SS on top-eco-3) | slice-eco-6 sign-off, top-eco-4 partial run |
| SLVT share | at most 35% of cells | 7.7% slice, 5.1% top (final databases) | `make slvt-share`, slice-route-7 and top-route-2 |
| scan chains flushed | every chain | 5 slice chains of 1,397 bits and 12 top chains of 10,728 bits, on the final netlists (slice-route-7, top-route-2) | `make scan-flush-slice`, `make scan-flush-top` |
| control outputs known after reset | none unknown | none unknown on the final netlists (6 slice, 22 top outputs) | `make four-state-slice`, `make four-state-top` |
| fitted RC against extraction | within 5% | top passes (every layer within 4.71%); slice misses on M2 capacitance (+5.40%), every other layer within 3.75% | `make tech-fit`, top-eco-5 and slice-eco-6 |
| slack correlation | at most 25 ps optimistic | passes on both final layouts at the 200 worst endpoints: slice setup at placement, tree and global route at worst 27.5, 47.5 and 161.6 ps pessimistic, hold 10.8 and 9.7 ps pessimistic; top setup 31.3 and 112.8 ps pessimistic and 19.0 ps optimistic, hold 19.8 and 10.8 ps pessimistic; not yet on a clean `make signoff` | `make slack-correlation`, slice-eco-6 and top-eco-5 |
| slice clock insertion, SS | plan: well under 300 ps | 283 ps mean after the tree, 365 ps at global route | slice-cts-4 |
| unmapped FIFO's share of completions under backlog | stated | 4.76% (10 of 210) at reset weights | bench `+test=backpressure`, RTL |
| surviving mutants | each killed, or argued equivalent | slice 16, 19 and top 28 killed by `+test=ordering`; slice 13 and 15 argued equivalent in the testbench | landing checks |

Figures on paths through the memory macros rest on their typical-only
Liberty and are estimates. `runs/runs.rst` lists every run, and
`signoff/pending` lists every check that has not passed yet.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL: `common/` (package, ring node, synchronizer and clock-gate wrappers), `slice/`, `top/` |
| `macros/` | behavioural models of the two memory macros |
| `model/`, `tb/` | the reference model and the self-checking top-level testbench |
| `protocol/` | Murphi models of the request protocol and the slice pipeline |
| `constraints/` | SDC for each level and mode |
| `flow/` | technology set-up, synthesis settings and the floorplan, power, placement, clock tree and routing scripts |
| `scripts/` | the project's own checks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, plan, interface, review, integration notes, floorplan and constraints |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the tools of the machine image: OpenROAD-flow-scripts with
its asap7 platform and the ASAP7 kit, OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the
project's sign-off. `make model` also needs Debian's `rumur` package.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks (the test command): bench, mutants and coverage of both levels, the slice through placement, early constraint runs and the floorplan check, closing with a line `N passed, M failed` |
| `make bench` | the bench on the RTL through sign-off, both levels |
| `make synth-slice`, `make synth-top` | synthesis |
| `make place-slice`, `make place-top` | floorplan, power grid and placement |
| `make route-slice`, `make gds-slice`, `make views-slice` | the slice's clock tree, routing, ECO stage, GDS and timing views |
| `make gds-top` | the top's clock tree, routing, ECO stage and GDS; the tree and routing time the slices through views of the slice's global route, the ECO stage and the finish through the finished slice's views |
| `make signoff` | every level rebuilt to GDS (the slice's detailed route beside the top's tree and route), `signoff run` on both levels beside the layout checks, then the IR share; it takes hours |
| `make own-checks` | the project's own checks alone: floorplan and scan targets on the final databases, scan flush, four-state reset, SLVT share, shared IR drop, flat timing and slack correlation |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) into `build/handoff` |
| `make clock-tree` | clock insertion, skew and slew at every clock network pin of both final layouts, one corner a session |
| `make model` | the Murphi models (outside the landing checks) |

Build results go to `build/`. Each stage saves its database there and
restarts from the stage whose inputs changed.
