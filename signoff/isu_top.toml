# The second file holds the bump sites, which scripts/power_sources.tcl
# writes from the top's M9 straps.
include = ["signoff/isu_top.limits.toml", "signoff/isu_top.sources.toml"]
design = "designs/isu_top.json"
patience = 4

[files]
synth = "build/isu_top/synth.v"
odb = "build/isu_top/final.odb"
gds = "build/isu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/isu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isu_top_shift.sdc"]

# hardened slice
# The top's floorplan, grid and placement read the abstract of the placed
# slice, so that is the LEF that the layout is made with. The timing views
# and the GDS are the routed slice's.
[[macro]]
name = "isu_slice"
lef = "build/isu_slice/isu_slice.lef"
gds = "build/isu_slice/final.gds"
lib = { slow = "build/isu_slice/views/isu_slice_slow.lib", typical = "build/isu_slice/views/isu_slice_typical.lib", fast = "build/isu_slice/views/isu_slice_fast.lib" }
report = "build/signoff/isu_slice/report.json"

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "build/tech/macros/fakeram7_64x256.lib" }
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/tech/macros/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

# power
# Power and drop are taken at the slow corner (SS, 0.63 V, 100 C), where the
# specification sets its targets and the drop shares are derived.
[power]
corner = "SS"

# The M8 and M9 mesh is fed at bump sites on M9, at the points of the included
# sources file. [[rebuilt]] holds that file to the one written from the top's
# grid at each sign-off.
[[rebuilt]]
committed = "signoff/isu_top.sources.toml"
built = "build/power_sources/isu_top.toml"

# clock-domain crossings
# The reset pins are asynchronous, and core_clk and ring_clk meet only in the
# top's ring node. Shift mode moves data only along the chains, which never
# mix the clocks, so sign-off searches func alone.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_sync.stage_first"]
modes = ["func"]
reason = "core_rst_n is asynchronous at the pin and enters core_clk only through the two flops of isu_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.stage_first"]
modes = ["func"]
reason = "ring_rst_n is asynchronous at the pin and enters ring_clk only through the two flops of isu_reset_sync"

# Synthesis merges the four equal core reset distribution registers, so the
# one that feeds the ring node takes any of their names.
[[crossing]]
scheme = "reset"
from = ["core_reset*_n"]
modes = ["func"]
reason = "the top's core reset distribution register feeds the ring node's isu_sync2 in ring_clk, whose copy makes the node answer error while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "the ring node's four-phase handshake: the ring_clk request and the core_clk acknowledge each reach the other clock through an isu_sync2 of two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_addr", "u_ring_node.reg_write", "u_ring_node.reg_wdata"]
reason = "the access address, write flag and data are ring_clk registers that stay unchanged while the request is up, and the core_clk side uses them only under reg_access, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_data", "u_ring_node.read_error"]
reason = "the read data and error are core_clk registers loaded under reg_access at the edge that raises the acknowledge, and held until the next access, which cannot start before the ring_clk side has sampled them on the synchronized acknowledge"

# structure
[[allow]]
what = "unread_input"
names = ["host_req_opcode", "host_rwd_opcode"]
reason = "every M2S Req is a read of one line and every RwD a full-line write whatever its opcode, so the specification leaves the request opcodes unused"

[[allow]]
what = "constant_output"
names = ["host_ndr_opcode", "host_drs_opcode[1]", "host_drs_opcode[2]"]
reason = "the specification answers every write with NDR Cmp (3'b000) and every read with DRS MemData (3'b000) or MemData-NXM (3'b001), so only bit 0 of the DRS opcode switches"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# coverage
[[coverage.exclude]]
module = "isu_top_registers"
text = ["default: ;"]
reason = "writes are enabled only while reg_error is low, and the read decode raises reg_error for decoder fields 9 to 15, so the empty default arm of the decoder write case cannot be taken"
