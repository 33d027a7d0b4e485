# The second file holds the supply feed points, which scripts/power_sources.tcl
# writes from the top's grid.
include = ["signoff/isu_slice.limits.toml", "signoff/isu_slice.sources.toml"]
design = "designs/isu_slice.json"
# The slice holds 30,000 cells and six macros, and every gate simulation of
# it runs the whole top's bench around it, so each tool gets twice its time.
patience = 2

[files]
synth = "build/isu_slice/synth.v"
odb = "build/isu_slice/final.odb"
gds = "build/isu_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/isu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isu_slice_shift.sdc"]

# port budgets
# derived from the top's budgets, wires and port buffers in the
# constraints document
[[timing.port]]
name = ["media_*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.615]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# macros
# the power run reads copies of the typical views without internal and
# leakage power, because power.macro_mw is the whole macro power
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

# The slice is fed only where the top's M7 straps drop onto its M6 straps, at
# the points of the included sources file. [[rebuilt]] holds that file to
# the one written from the top's grid at each sign-off.
[[rebuilt]]
committed = "signoff/isu_slice.sources.toml"
built = "build/power_sources/isu_slice.toml"

# clock-domain crossings
# core_clk and ring_clk meet only in the ring node. Shift mode moves data only
# along the chains, which never mix the clocks, so sign-off searches func alone.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "the ring node's four-phase handshake: the ring_clk request and the core_clk acknowledge each reach the other clock through an isu_sync2 of two flops"

[[crossing]]
scheme = "reset"
from = ["core_reset_n"]
modes = ["func"]
reason = "the slice's core reset register feeds the ring node's isu_sync2 in ring_clk, whose copy makes the node answer error while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_addr", "u_ring_node.reg_write", "u_ring_node.reg_wdata"]
reason = "the access address, write flag and data are ring_clk registers that stay unchanged while the request is up, and the core_clk side uses them only under reg_access, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_data", "u_ring_node.read_error"]
reason = "the read data and error are core_clk registers loaded under reg_access at the edge that raises the acknowledge, and held until the next access, which cannot start before the ring_clk side has sampled them on the synchronized acknowledge"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
