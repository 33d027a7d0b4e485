# Lewisia-ISU

Lewisia-ISU is the interleave and steering unit of a CXL memory expander. It
takes CXL.mem requests from the link controller, decodes each host physical
address to one of eight media channels (four DRAM and four nonvolatile) and
returns one completion for every request. It is built on ASAP7 at an 800 MHz
core clock as two levels: `isu_slice`, hardened once and placed eight times,
and `isu_top`, which holds the host interface, the eight address decoders,
the request broadcast and the completion merge.

![isu_top after placement](runs/top-place-1.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size and meet setup at the slow corner after placement. The slice's
clock tree is built, but its global route overflows over the inner memory
macros (run slice-route-1), so neither level is routed yet and the full
sign-off has not run on a layout. The table below gives each target with
the run that measured it.

| target | specification | measured | run |
|---|---|---|---|
| read throughput | 51.2 GB/s | 51.20 GB/s | bench `+test=workload`, RTL |
| write throughput | 51.2 GB/s | 51.20 GB/s | bench `+test=workload`, RTL |
| host request to media request | at most 9 cycles | 8 cycles | bench `+test=latency`, RTL |
| media read data to host completion | at most 9 cycles | 8 cycles | bench `+test=latency`, RTL |
| slice cells (size check) | at most 1.5 x 50,000 | 18,580 | synth-1a |
| top cells (size check) | at most 1.5 x 34,000 | 36,665 logic cells | synth-1c |
| slice setup slack, SS, placed | within 5% of the period (-62 ps) | +67 ps | slice-place-1 |
| slice utilization | 54% | 54.9% | slice-place-1 |
| slice channels at the top | at most 12 um | 12 um | top-place-1 |
| top setup slack, SS, placed | within 5% of the period (-62 ps) | +63 ps | top-place-1 |
| slice clock-pin slew, TT | at most 60 ps | 63.5 ps on 2 pins (clock tree, placement parasitics) | slice-cts-3 |
| slice routing | no overflow at global route | 22,005 horizontal tracks over | slice-route-1 |
| SLVT share | at most 35% of cells | 15.9% slice, 10.6% top (synthesis only) | synth-1 |
| setup and hold in every mode and corner, IR drop, DRC, LVS | sign-off | not run yet | |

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
| `bash .ci/run` | the landing checks (the test command): bench and mutants of both levels, the slice through placement, early constraint runs and the floorplan check, closing with a line `N passed, M failed` |
| `make bench` | the bench on the RTL through sign-off, both levels |
| `make synth-slice`, `make synth-top` | synthesis |
| `make place-slice`, `make place-top` | floorplan, power grid and placement |
| `make cts-slice`, `make route-slice`, `make gds-slice` | the slice's later stages |
| `make model` | the Murphi models (outside the landing checks) |

Build results go to `build/`. Each stage saves its database there and
restarts from the stage whose inputs changed.
