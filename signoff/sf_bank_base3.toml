# RELEASE 3.0: THE THIRD BASE
# The grade's configuration with the third base's files (build/base3), design and limits.
include = "signoff/sf_bank_base3.limits.toml"
design = "designs/sf_bank_base3.json"

[files]
synth = "build/base3/sf_bank/synth.v"
def = "build/base3/sf_bank/final.def"
gds = "build/base3/sf_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sf_bank/grade.tcl", "constraints/sf_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_bank/grade.tcl", "constraints/sf_bank/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# UNREAD INPUTS
# The register fabric is word aligned, and INJECT is the only writable register, holding bits 4:0 and
# 10:8 of the written word.
[[allow]]
what = "unread_input"
names = [
  "rg_addr[0]", "rg_addr[1]", "rg_wdata[5]", "rg_wdata[6]", "rg_wdata[7]", "rg_wdata[11]",
  "rg_wdata[12]", "rg_wdata[13]", "rg_wdata[14]", "rg_wdata[15]", "rg_wdata[16]", "rg_wdata[17]",
  "rg_wdata[18]", "rg_wdata[19]", "rg_wdata[20]", "rg_wdata[21]", "rg_wdata[22]", "rg_wdata[23]",
  "rg_wdata[24]", "rg_wdata[25]", "rg_wdata[26]", "rg_wdata[27]", "rg_wdata[28]", "rg_wdata[29]",
  "rg_wdata[30]", "rg_wdata[31]"
]
reason = "address bits 1:0 and write data outside INJECT's fields are ignored by the register map"

# CONSTANT OUTPUTS
# Bits 47:39 of a response word are reserved and driven low.
[[allow]]
what = "constant_output"
names = [
  "rs_rsp[39]", "rs_rsp[40]", "rs_rsp[41]", "rs_rsp[42]", "rs_rsp[43]", "rs_rsp[44]", "rs_rsp[45]",
  "rs_rsp[46]", "rs_rsp[47]"
]
reason = "reserved response bits are zero by the response format"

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
