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
