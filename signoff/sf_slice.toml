include = "signoff/sf_slice.limits.toml"
design = "designs/sf_slice.json"

[files]
synth = "build/sf_slice/synth.v"
def = "build/sf_slice/final.def"
gds = "build/sf_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sf_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_slice/shift.sdc"]

[[macro]]
name = "sf_bank"
lef = "build/sf_bank/views/sf_bank.lef"
gds = "build/sf_bank/final.gds"
lib = { slow = "build/sf_bank/views/sf_bank_slow.lib", fast = "build/sf_bank/views/sf_bank_fast.lib" }

[[macro]]
name = "sf_discovery"
lef = "build/sf_discovery/views/sf_discovery.lef"
gds = "build/sf_discovery/final.gds"
lib = { slow = "build/sf_discovery/views/sf_discovery_slow.lib", fast = "build/sf_discovery/views/sf_discovery_fast.lib" }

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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the outside reset asserts asynchronously and is released through the two-flop synchronizer"
