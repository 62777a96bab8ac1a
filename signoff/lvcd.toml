include = "signoff/lvcd.limits.toml"
design = "design.json"

[files]
synth = "build/lvcd/results/1_2_yosys.v"
odb = "build/lvcd/results/6_final.odb"
gds = "build/lvcd/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lvcd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lvcd_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis; the RTL ties scan_out low"
