include = "signoff/isu_top.limits.toml"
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
[[macro]]
name = "isu_slice"
lef = "build/isu_slice/views/isu_slice.lef"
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
