include = "signoff/sf_discovery.limits.toml"
design = "designs/sf_discovery.json"

[files]
synth = "build/sf_discovery/synth.v"
def = "build/sf_discovery/final.def"
gds = "build/sf_discovery/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sf_discovery/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_discovery/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
