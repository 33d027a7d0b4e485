# Lewisia-ISU

Lewisia-ISU is the interleave and steering unit of a CXL memory expander. It
takes CXL.mem requests from the link controller, decodes each host physical
address to one of eight media channels (four DRAM and four nonvolatile) and
returns one completion for every request. It is built on ASAP7 at an 800 MHz
core clock as two levels: `isu_slice`, hardened once and placed eight times,
and `isu_top`, which holds the host interface, the eight address decoders,
the request broadcast and the completion merge.

![isu_slice of the current RTL after both fix stages, its four completion and write buffer macros in the centred row (slice-fix-2)](runs/slice-fix-2.png)

The design is **not signed off**. The RTL carries three mends of the
completion path and the write buffer port: merge weights that count only the
slices with a completion waiting, direct completions that go from the media
ingress register to the slice output register without the single-port
completion buffer and may pass buffered ones, and a write hold that lets a
slice's queue drain (commits 6e8a315 to 74d9af2). On that RTL every bench
run of both levels passes, with 51.2 GB/s read and write in the workload run
and 51.2 GB/s for 4-way interleave at 4 KB with a media round trip of 200
cycles. The RTL was frozen at commit 90a0924 (Lewisia-ISU plan, RTL freeze);
the pick register of commit b569028 and these mends are the changes after
freeze, each with its reason in the plan and the design review.

The last finished layout of both levels is slice-fix-2 with top-eco-6, from
the layout flow of commit 018528d, and the figures in the table below are
those of that pair. The slice (slice-fix-2) is signed off: `signoff run`
with `--record` gave SIGNOFF PASS on 29 checks, with setup met by 13.3 ps
at SS and hold by 6.3 ps at FF. The top (top-eco-6) meets setup by 11.6 ps
and hold by 8.9 ps on its extraction and the finished slice's views. In its
whole sign-off run (`--record`, ten jobs) 29 checks passed, DRC, LVS, gate
simulation, slack, clocks and IR drop among them, and the verdict is
SIGNOFF OPEN on routing alone: two router markers where wires meet the edge
of an obstruction, one at `u_slice4`'s right edge and one on the notch's
left edge. On that pair flat timing misses by 36.2 ps of setup and 11.0 ps
of hold, every miss across a slice boundary, the top's slack correlation is
57.5 ps optimistic at global route, its M6 capacitance is 6.24% off the
fitted set-up, the slice's final utilization is 56.0% against 54% within 2
points, and the clock tree check finds clock network pins over the 60 ps
slew limit at TT in both levels.

The flow of commits 18dfcce to 4f092b1 mends those misses where it can: a
slice core of 264.87 um, routing blockages along the slices' pin edges and
the notch in the top's floorplan, hold views of the slice from its
earliest arrivals for the top's min delays, view setup arcs for an 80 ps
input transition, and removal of buffers that drive no load. Its slice
(slice-route-12 and slice-eco-8) finished with setup +13.4 ps at SS and hold
+5.8 ps at FF, no router violation and 52.9% utilization, but its sign-off
was SIGNOFF FAIL on IR drop at one spot beside the tag table (0.890% against
0.75%) and on `core_clk` port skew of the request ingress registers (72.2 ps
against 62.5 ps); the top on it (top-route-5) stopped after detailed route.

The flow at head adds, since those runs: strips along the notch's left edge
on M2 and M3 only (commit c6a37f6), M5 strap pairs near the ends of slice
row pieces beside the macros (commit e2424fc), layer values fitted on
slice-eco-8 and top-route-5 (commit ea9cf5c), a slice tree stage that hangs
its feeders with their repeaters measured in place, delay stages behind
early nets, nothing on the trunk's nets and two early branch buffers beside
the clock entry (commits 23c1b4d to 22bcfe5, `runs/slice-cts-5.rst`), a fix
stage that also slows the clock above early port registers (commit
211f870), and views whose input checks take the level's derates, which
`write_timing_model` leaves out (commit c47544c). The slice of that flow
(slice-route-13 and slice-eco-9) routes clean and reads setup +53.7 ps at SS
and hold +2.6 ps at FF on its extraction after the first fix stage, 53%
utilization, and its port registers within 47.5 ps of their mean at SS on
the fix stage's own timing. Its whole sign-off (`signoff run` with
`--record`) gave SIGNOFF PASS on 29 checks, with setup met by 51.6 ps at SS,
hold by 2.6 ps at FF, static IR drop 0.46% on VDD and 0.37% on VSS, and the
clocks check passed. The top on it had not finished when this was written:
its global route reads setup
-103.0 ps at SS after repair, on the path from `u_slice6`'s `cpl_valid` into
the merge hub's arbiter grants, where the top's registers are clocked about
180 ps before the slices' (`runs/top-route-6.rst`). `signoff/pending` lists
each open item with its figure.

The mend stage (`flow/top/mend_route.tcl`, `make build/isu_top/mend.odb`)
routes the top again with the router kept off its last markers. It runs at
commit 44fcb00 and stands outside the build, since its two attempts on
top-eco-6 did not clear them (`runs/top-mend-1.rst`).

| target | specification | measured | run |
|---|---|---|---|
| read throughput | 51.2 GB/s | 51.20 GB/s | bench `+test=workload`, RTL |
| write throughput | 51.2 GB/s | 51.20 GB/s | bench `+test=workload`, RTL |
| per-slice rate | ENTRIES over the slot round trip, up to one a cycle | 1.0 a cycle at media round trips of 1 and 30, 0.598 at 100, 0.309 at 200, 0.157 at 400; slot overhead 7 cycles for reads and writes (at most 8) | bench, slice_rate case, RTL |
| interleaved rate | 51.2 GB/s while no slice receives more than its rate | 2-way at 256 B: 51.20 GB/s; 4-way at 4 KB, round trip 200: 51.20 GB/s | bench, slice_rate case, RTL |
| merge shares | weight over the sum of the busy slices' weights | 1.000 for slices 4 and 6, 4.000 for slices 0 and 4, largest error of random sets 0.00% | bench, merge_shares case, RTL |
| write rate after media back-pressure | back to one a cycle | 1.0 after stalls of 1, 2, 7 and 40 cycles on slice 0, and after one cycle on slices 1 to 7 | bench, write_stall case, RTL |
| host request to media request | at most 9 cycles | 8 cycles | bench `+test=latency`, RTL |
| media read data to host completion | at most 9 cycles | 5 cycles | bench `+test=latency`, RTL |
| line and branch coverage | at least 90% | slice 100% of 343 lines and 150 branches; top 100% of 703 lines and 297 branches | landing checks on commit 6b86d7b |
| surviving mutants | each killed, or argued equivalent | top 30 of 30 caught; slice 28 of 30: the tag table's write enable held at 1 is argued equivalent in the testbench (it rewrites a slot with the words it holds), and the ring node's `core_armed` held at 1 has no test yet | landing checks on commit 6b86d7b |
| unmapped FIFO's share of completions under backlog | stated | 4.76% (10 of 210) at reset weights | bench `+test=backpressure`, RTL |
| slice utilization | 54% within 2 points | 52% after placement (10,473 um2); 56.0% on the final slice | slice-route-11, slice-fix-2 |
| slice setup slack, SS | 0 at sign-off | +13.3 ps | slice-fix-2 sign-off |
| slice hold slack | 0 at sign-off | +6.3 ps at FF | slice-fix-2 sign-off |
| slice routing | no overflow at global route; detailed route clean | 0 tracks before and after repair (slice-route-11); 0 router violations after 43 passes; sign-off routing and DRC passed | slice-route-11, slice-fix-2 |
| top setup slack, SS | 0 at sign-off | +11.6 ps extracted on the finished slice's views; sign-off slack check passed | top-eco-6 sign-off |
| top hold slack | 0 at sign-off | +8.9 ps at FF extracted | top-eco-6 |
| top routing | no overflow at global route; detailed route clean | 0 tracks before and after repair (top-route-4); 3 router violations after the ECO stage's 64 passes, 2 markers at sign-off; sign-off DRC passed | top-route-4, top-eco-6 |
| sign-off checks of the layout | SIGNOFF PASS | slice: SIGNOFF PASS; top: SIGNOFF OPEN, 29 passed, routing open on 2 router markers | slice-fix-2, top-eco-6 sign-off |
| SLVT share | at most 35% | slice 6.19%, top 7.04% | slice-fix-2, top-eco-6 |
| scan flush, four-state reset | the project's own checks | both levels pass; the top's 12 chains flushed with 10,752 bits each | slice-fix-2, top-eco-6 |
| slack correlation | at most 25 ps optimistic | slice 13.2 ps; top 57.5 ps at global route on 19 of 200 endpoints | slice-fix-2, top-eco-6 |
| fitted RC | within 5% of extraction | slice within 5% on every layer; top M6 capacitance -6.24% | slice-fix-2, top-eco-6 |
| flat timing | met across both levels | setup -36.2 ps at SS (3 endpoints), hold -10.9 ps at FF in func and -11.0 ps in shift (48 and 229 endpoints), every miss across a slice boundary | top-eco-6 with slice-fix-2 |
| clock pin slew | 60 ps at TT | slice 160.2 ps, 17 pins over; top 98.1 ps, 33 pins over | slice-fix-2, top-eco-6 |
| IR drop shared between the levels | 0.75% slice, 1.75% top, 2.5% in all | slice 0.611% and 0.459%, top 0.734% and 0.640%, in all 1.344% on VDD and 1.100% on VSS, passed | slice-fix-2, top-eco-6 sign-off |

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
| `make gds-top` | the top's clock tree, routing, ECO and fix stages and GDS; the tree and routing time the slices through views of the slice's global route, the ECO and first fix stage through views of the slice's first fix stage, and the second fix stage and the finish through the finished slice's views |
| `make signoff` | every level rebuilt to GDS (the slice's detailed route beside the top's tree and route), `signoff run` on both levels beside the layout checks, then the IR share; it takes hours |
| `make own-checks` | the project's own checks alone: floorplan and scan targets on the final databases, scan flush, four-state reset, SLVT share, shared IR drop, flat timing and slack correlation |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) into `build/handoff` |
| `make clock-tree` | clock insertion, skew and slew at every clock network pin of both final layouts, one corner a session |
| `make model` | the Murphi models (outside the landing checks) |

Build results go to `build/`. Each stage saves its database there and
restarts from the stage whose inputs changed.
