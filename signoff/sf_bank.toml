include = "signoff/sf_bank.limits.toml"
design = "designs/sf_bank.json"

[files]
synth = "build/sf_bank/synth.v"
def = "build/sf_bank/final.def"
gds = "build/sf_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sf_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_bank/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
