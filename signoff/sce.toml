# Scatter-correction engine, sign-off configuration
include = "signoff/sce.limits.toml"
design = "design.json"

[files]
synth = "build/sce/synth/sce.v"
def = "build/sce/6_final.def"
gds = "build/sce/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by place after the first global placement"
