# RELEASE 3.0: THE THIRD BASE
# The grade's configuration with the third base's files (build/base3), design and limits.
include = "signoff/sf_discovery_base3.limits.toml"
design = "designs/sf_discovery_base3.json"

[files]
synth = "build/base3/sf_discovery/synth.v"
def = "build/base3/sf_discovery/final.def"
gds = "build/base3/sf_discovery/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sf_discovery/grade.tcl", "constraints/sf_discovery/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_discovery/grade.tcl", "constraints/sf_discovery/shift.sdc"]

# The bench runs the whole slice, so the banks' SRAMs need their models at this level too.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# UNREAD INPUTS
# Every discovery register is read-only, the register fabric is word aligned, and bits 31:21 of a snoop
# answer are reserved.
[[allow]]
what = "unread_input"
names = [
  "rg_write", "rg_addr[0]", "rg_addr[1]", "rg_wdata", "snoop_rsp_data[21]", "snoop_rsp_data[22]",
  "snoop_rsp_data[23]", "snoop_rsp_data[24]", "snoop_rsp_data[25]", "snoop_rsp_data[26]",
  "snoop_rsp_data[27]", "snoop_rsp_data[28]", "snoop_rsp_data[29]", "snoop_rsp_data[30]",
  "snoop_rsp_data[31]"
]
reason = "writes to read-only registers, address bits 1:0 and reserved answer bits are ignored"

# PORT BUDGETS
# As the partition's constraints derive them: 60% of the period outside each pin, from the mean clock
# arrival, and a BUFx4 driving or 4 fF loading every port.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5658]
output_ns = [0.0, 0.5658]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
