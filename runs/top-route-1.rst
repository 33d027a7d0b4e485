First routed top
================

The top was placed again on the abstract of the slice of slice-route-5
(top-place-3), with the slices on the M4 and M6 track grid: a trial of the
route stage on the earlier top stopped in pin access with
``[ERROR DRT-0073] No access point for u_slice0/core_clk`` on the five slices
whose M4 pins stood off the top's tracks. The slice pitch is now 91.968 um
(11.968 um channels), a multiple of 0.192 um, and the box is 638.28 x
539.84 um.

The clock tree ran on timing views written from the slice's global-route
database (global-route parasitics, one session a corner), because the routed
slice's views did not exist yet when the top's tree started. The slice's
insertion delay in those views is 505 ps for ``core_clk`` and 71 ps for
``ring_clk``. The finish and sign-off read the routed slice's views.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - value
   * - placement
     - worst setup slack, SS, placement parasitics
     - +57.7 ps, TNS 0, 51% utilization
   * - placement
     - floorplan and scan check
     - passes, 11 chains, 11,662 registers
   * - clock tree
     - ``core_clk`` trunk arrival at the slice pins
     - 263.6 to 282.8 ps
   * - clock tree
     - top registers against slice registers
     - 769 ps against 778 ps (slice insertion 505 ps)
   * - clock tree
     - hold repair
     - 10,963 endpoints from -116 ps, 10,170 hold buffers, -18 ps after
   * - clock tree
     - utilization
     - 52% (176,883 um2)
   * - global route
     - overflow
     - 0
   * - global route
     - worst setup slack, SS, after repair
     - -321.9 ps, TNS -5.1 ns
   * - global route
     - worst hold slack, after repair
     - -7.7 ps (488 hold buffers)

The setup misses are the slices' media inputs, for example
``media6_req_ready`` into ``u_slice6``: the input arrives at 560 ps after the
top's mean register clock (834 ps), and the slice's view asks for it 303 ps
before its clock pin. That is the slice's own input path (its pick and issue
logic miss by up to 286 ps inside the slice) plus about 100 ps between the
top's mean register arrival and the slice's clock at its pin.

Detailed routing
----------------

A first detailed route on eight threads was stopped by the kernel's
out-of-memory killer during its second pass (15.8 GB, with a second top
route and the slice's sign-off running beside it)::

   Out of memory: Killed process 10574 (openroad.bin) total-vm:16325084kB

The stage was run again, limited to the router's first pass so that the top
reaches GDS and sign-off within the day. That pass took 26 minutes and left
31,959 violations, mostly on M2 to M5::

   Viol/Layer   M2     V2   M3     V3   M4     V4    M5     V5   M6    V6   M7
   Short        2157   112  1389   41   1922   143   1512   36   420   37   224
   eolKeepOut   4878   0    1307   0    2321   0     1454   0    72    0    3
   CutSpcTbl    0      0    0      521  0      1118  0      238  0     238  0

The router's antenna check found no violation, since the kit has no antenna
rules. The second pass of the earlier run was at 20,424 violations a third of
the way through, so the count falls with more passes, which the next run
of the top must allow.

Finish
------

The finish stage filled the rows (2,359,918 fillers), wrote the DEF, the
netlist and a GDS of 363 MB that merges the slice's GDS into the eight
instances, and extracted the top. It ran on the routed slice's views.

Extracted timing at the finish, functional mode, on the routed slice's
views::

   setup  SS  -272.3 ps   TNS -6.96 ns   (slow)
   setup  TT    -7.6 ps
   hold   FF   -17.0 ps   hold at SS +9.6 ps, at TT +5.4 ps

The extraction's name map gives 81 clock nets the names of the buffers that
drive them (the script-built trunk and pads), so their internal nodes are
read back as pins of those buffers
(``[WARNING STA-1652] ... pin trunk_root_core_clk:68 not found``) and their
parasitics are partly lost. The figures above and the sign-off run of this
database carry that fault. The tree script now names those nets apart, which
takes effect at the top's next tree.

The same fault stopped sign-off's netlist reader on this database
(``ERROR: Cannot add cell `\core_clk_registers' because a signal with the
same name was already created``). Since the tree script is fixed only for the
next run, the 81 nets of this database were renamed (suffix ``_net``) by a
one-off script on the final database, which also wrote the netlist, DEF and
extraction again; the GDS has no net names and was kept. The sign-off run
and flat timing below read the renamed database, which the committed flow
does not rebuild exactly: its next tree names these nets at the source.

The renaming script, run in the project root on the final database::

   set corners {slow typical fast}
   source flow/top/corners.tcl
   read_db build/isu_top/final.odb
   source $tech_dir/rc.tcl
   set block [ord::get_db_block]
   set renamed 0
   foreach net [$block getNets] {
     set name [$net getName]
     if {[$block findInst $name] ne "NULL"} {
       $net rename ${name}_net
       incr renamed
     }
   }
   puts "rename: $renamed nets renamed"
   write_db build/isu_top/final.odb
   write_def build/isu_top/final.def
   write_verilog build/isu_top/final.v
   define_process_corner -ext_model_index 0 X
   extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
   write_spef build/isu_top/final.spef

Flat timing
-----------

``make flat-timing`` read both final netlists, the top's extraction and the
slice's extraction for each of the eight instances in sta. The first slow
run stopped on a syntax error in the slice's extraction, which the slice's
finish stage was writing again at the time, and was run again on its own.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - worst
     - TNS
     - failing endpoints
     - worst across a slice boundary
   * - functional, SS, setup
     - -285.9 ps
     - -97.4 ns
     - 1,340
     - -250.4 ps
   * - functional, FF, hold
     - -119.7 ps
     - -99.8 ns
     - 4,623
     - -18.9 ps
   * - shift, SS, setup
     - +291.6 ps
     - 0
     - 0
     - +5,128 ps
   * - shift, FF, hold
     - -59.1 ps
     - -3.8 ns
     - 104
     - +7.1 ps

Every driver was annotated. The worst paths::

   setup SS  u_slice0/u_slots.slot_ready[19] to u_slice0/u_completion.u_tag_table   -285.9 ps
   setup SS  media0_req_ready to u_slice0/u_issue.credits_used[2]                     -250.4 ps
   hold  FF  media6_rsp_data[65] to u_slice6/u_response.response_data[65]             -18.9 ps

The worst setup and hold paths are the slice's own (pick, scan inputs behind
the gated branch), the same as in the slice's sign-off. Across the boundary,
the media ready input misses setup through the slice's credit logic, and the
media response data miss hold by 19 ps at FF into slice 6.

Sign-off
--------

The first whole ``signoff run`` of the top started on the renamed database
with ``--record``. By the end of the session it had passed lock, rebuilt,
size, design, structure, antenna (no rules in the kit), bench, equiv,
coverage, gatesim, rtl, crossings, placement and mutants, and was running
its DRC windows. LVS reported 1,878 shorts (VDD to VSS and media and host
pins among them), from the violations of the single detailed-route pass.
Corners and parasitics passed. Slack is open: setup -295 ps at SS from
``media0_req_ready`` into ``u_slice0`` (65 endpoints), output setup -93 ps on
``media2_req_addr``, hold -9.7 ps at FF on ``media6_rsp_data`` into
``u_slice6`` (92 endpoints). Electrical is open with 1,345 pins over the
320 ps slew limit at SS. Grid, power, IR, routing, DRC, clocks and the rest
had not reported. Nothing of that run beyond these checks is recorded here.

Own checks on the final top: the floorplan and scan check passes (11 chains,
11,662 registers, channels of 11.968 um), the SLVT share is 5.71% of 66,383
cells, and the four-state reset passes on the final netlists (22 control
outputs, none unknown after reset). The scan flush of the top ran on the
placed top netlist and passed (12 chains of 10,712 bits), and has not run on
the final netlist.
