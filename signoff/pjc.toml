include = "signoff/pjc.limits.toml"
design = "design.json"

[files]
synth = "build/pjc/synth.v"
def = "build/pjc/final.def"
gds = "build/pjc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pjc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pjc_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pjc_capture.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[timing.port]]
name = ["rst_n"]
modes = ["capture"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"
