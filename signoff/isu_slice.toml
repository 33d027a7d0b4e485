include = "signoff/isu_slice.limits.toml"
design = "designs/isu_slice.json"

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

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
