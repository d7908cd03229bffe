# RELEASE 3.0: THE THIRD BASE, THE 1.2 GHZ GRADE (833 ps)
# The grade's configuration with the third base's files (build/1200/base3), design and limits.
include = "signoff/sf_discovery_1200_base3.limits.toml"
design = "designs/sf_discovery_1200_base3.json"

[files]
synth = "build/1200/base3/sf_discovery/synth.v"
def = "build/1200/base3/sf_discovery/final.def"
gds = "build/1200/base3/sf_discovery/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sf_discovery/grade_1200.tcl", "constraints/sf_discovery/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_discovery/grade_1200.tcl", "constraints/sf_discovery/shift.sdc"]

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
# As the grade's constraints derive them (constraints/sf_discovery/grade_1200.tcl), from the mean clock
# arrival, and a BUFx4 driving or 4 fF loading every port.
[[timing.port]]
name = ["mt_*"]
modes = ["func"]
output_ns = [0.0, 0.620]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["snoop_ready", "snoop_rsp_*", "slice_id*"]
modes = ["func"]
input_ns = [0.0, 0.505]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4998]
output_ns = [0.0, 0.4998]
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
