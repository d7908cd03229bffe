# RELEASE 3.0: THE THIRD BASE, THE 1.2 GHZ GRADE (833 ps)
# The grade's configuration with the third base's files (build/1200/base3), design and limits.
include = "signoff/sf_slice_1200_base3.limits.toml"
design = "designs/sf_slice_1200_base3.json"

[files]
synth = "build/1200/base3/sf_slice/synth.v"
def = "build/1200/base3/sf_slice/final.def"
gds = "build/1200/base3/sf_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sf_slice/grade_1200.tcl", "constraints/sf_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_slice/grade_1200.tcl", "constraints/sf_slice/shift.sdc"]

[[macro]]
name = "sf_bank"
lef = "build/1200/base3/sf_bank/views/sf_bank.lef"
gds = "build/1200/base3/sf_bank/final.gds"
report = "build/signoff/sf_bank_1200_base3/report.json"
lib = { slow = "build/1200/base3/sf_bank/views/sf_bank_slow.lib", typical = "build/1200/base3/sf_slice/views/sf_bank_typical.lib", fast = "build/1200/base3/sf_bank/views/sf_bank_fast.lib" }

[[macro]]
name = "sf_discovery"
lef = "build/1200/base3/sf_discovery/views/sf_discovery.lef"
gds = "build/1200/base3/sf_discovery/final.gds"
report = "build/signoff/sf_discovery_1200_base3/report.json"
lib = { slow = "build/1200/base3/sf_discovery/views/sf_discovery_slow.lib", typical = "build/1200/base3/sf_slice/views/sf_discovery_typical.lib", fast = "build/1200/base3/sf_discovery/views/sf_discovery_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# UNREAD INPUTS
# Line bits 4:0 select the slice upstream, bits 63:59 of a request are reserved, and the register port is
# word aligned.
[[allow]]
what = "unread_input"
names = [
  "reg_addr[0]", "reg_addr[1]", "req_data[0]", "req_data[1]", "req_data[2]", "req_data[3]", "req_data[4]",
  "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]"
]
reason = "ignored by the request and register formats"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# CROSSINGS
# The synchronizer's clear takes its output low at once, so assertion reaches the registers, clock gate
# enables and partition inputs that the synchronized reset feeds. It is held there for as long as rst_n
# is low, and the release reaches them only from the second stage. func.sdc bounds that path to one period.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = [
  "u_register_port.responses", "u_inflight.in_flight", "u_inflight.replays_q", "u_inflight.issued_q",
  "u_steer.lk_valid", "u_steer.replay_valid", "u_steer.ready", "u_steer.dq_ready", "u_steer.u_steer_gate.u_icg",
  "u_ingress.new_valid", "u_ingress.u_new_gate.u_icg", "u_discovery.snoop_ready", "bank_rst_n"
]
modes = ["func"]
reason = "asynchronous assertion through the reset synchronizer's clear; the release is synchronized"

[[crossing]]
scheme = "static"
from = [
  "u_bank*.rs_rsp[39]", "u_bank*.rs_rsp[40]", "u_bank*.rs_rsp[41]", "u_bank*.rs_rsp[42]", "u_bank*.rs_rsp[43]",
  "u_bank*.rs_rsp[44]", "u_bank*.rs_rsp[45]", "u_bank*.rs_rsp[46]", "u_bank*.rs_rsp[47]"
]
to = ["u_response_merge.merge_rsp"]
reason = "bits 47:39 of a bank response are reserved and tied low inside the bank, so its timing view has no arc to them"

# The partitions' timing views hide the scan mux behind their scan inputs, which scan_en low deselects.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank*.scan_in", "u_discovery.scan_in"]
modes = ["func"]
reason = "scan data into the partitions' first scan flops, unused while scan_en is low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the outside reset asserts asynchronously and is released through the two-flop synchronizer"

# The package bumps on M9, three points on the strap under each pad (flow/sf_slice/bump_sites.py).
# The partitions count the power that their own sign-off runs measured on the workload at this grade:
# sf_bank 39.0 mW, of which 36.2 mW is its SRAMs at the grade's estimates, and sf_discovery 3.5 mW
# (run 17, power alone on the routed partitions).
[power]
macro_mw.sf_bank = 39.0
macro_mw.sf_discovery = 3.5
sources.VDD = [["M9", 8.6, 2.6], ["M9", 8.6, 8.6], ["M9", 8.6, 14.6], ["M9", 8.6, 52.6], ["M9", 8.6, 58.6], ["M9", 8.6, 64.6], ["M9", 8.6, 102.6], ["M9", 8.6, 108.6], ["M9", 8.6, 114.6], ["M9", 8.6, 152.6], ["M9", 8.6, 158.6], ["M9", 8.6, 164.6], ["M9", 8.6, 202.6], ["M9", 8.6, 208.6], ["M9", 8.6, 214.6], ["M9", 8.6, 252.6], ["M9", 8.6, 258.6], ["M9", 8.6, 264.6], ["M9", 8.6, 302.6], ["M9", 8.6, 308.6], ["M9", 8.6, 314.6], ["M9", 33.6, 27.6], ["M9", 33.6, 33.6], ["M9", 33.6, 39.6], ["M9", 33.6, 77.6], ["M9", 33.6, 83.6], ["M9", 33.6, 89.6], ["M9", 33.6, 127.6], ["M9", 33.6, 133.6], ["M9", 33.6, 139.6], ["M9", 33.6, 177.6], ["M9", 33.6, 183.6], ["M9", 33.6, 189.6], ["M9", 33.6, 227.6], ["M9", 33.6, 233.6], ["M9", 33.6, 239.6], ["M9", 33.6, 277.6], ["M9", 33.6, 283.6], ["M9", 33.6, 289.6], ["M9", 33.6, 327.6], ["M9", 33.6, 333.6], ["M9", 33.6, 339.6], ["M9", 58.6, 2.6], ["M9", 58.6, 8.6], ["M9", 58.6, 14.6], ["M9", 58.6, 52.6], ["M9", 58.6, 58.6], ["M9", 58.6, 64.6], ["M9", 58.6, 102.6], ["M9", 58.6, 108.6], ["M9", 58.6, 114.6], ["M9", 58.6, 152.6], ["M9", 58.6, 158.6], ["M9", 58.6, 164.6], ["M9", 58.6, 202.6], ["M9", 58.6, 208.6], ["M9", 58.6, 214.6], ["M9", 58.6, 252.6], ["M9", 58.6, 258.6], ["M9", 58.6, 264.6], ["M9", 58.6, 302.6], ["M9", 58.6, 308.6], ["M9", 58.6, 314.6], ["M9", 83.6, 27.6], ["M9", 83.6, 33.6], ["M9", 83.6, 39.6], ["M9", 83.6, 77.6], ["M9", 83.6, 83.6], ["M9", 83.6, 89.6], ["M9", 83.6, 127.6], ["M9", 83.6, 133.6], ["M9", 83.6, 139.6], ["M9", 83.6, 177.6], ["M9", 83.6, 183.6], ["M9", 83.6, 189.6], ["M9", 83.6, 227.6], ["M9", 83.6, 233.6], ["M9", 83.6, 239.6], ["M9", 83.6, 277.6], ["M9", 83.6, 283.6], ["M9", 83.6, 289.6], ["M9", 83.6, 327.6], ["M9", 83.6, 333.6], ["M9", 83.6, 339.6], ["M9", 108.6, 2.6], ["M9", 108.6, 8.6], ["M9", 108.6, 14.6], ["M9", 108.6, 52.6], ["M9", 108.6, 58.6], ["M9", 108.6, 64.6], ["M9", 108.6, 102.6], ["M9", 108.6, 108.6], ["M9", 108.6, 114.6], ["M9", 108.6, 152.6], ["M9", 108.6, 158.6], ["M9", 108.6, 164.6], ["M9", 108.6, 202.6], ["M9", 108.6, 208.6], ["M9", 108.6, 214.6], ["M9", 108.6, 252.6], ["M9", 108.6, 258.6], ["M9", 108.6, 264.6], ["M9", 108.6, 302.6], ["M9", 108.6, 308.6], ["M9", 108.6, 314.6], ["M9", 133.6, 27.6], ["M9", 133.6, 33.6], ["M9", 133.6, 39.6], ["M9", 133.6, 77.6], ["M9", 133.6, 83.6], ["M9", 133.6, 89.6], ["M9", 158.6, 2.6], ["M9", 158.6, 8.6], ["M9", 158.6, 14.6], ["M9", 158.6, 52.6], ["M9", 158.6, 58.6], ["M9", 158.6, 64.6], ["M9", 158.6, 102.6], ["M9", 158.6, 108.6], ["M9", 158.6, 114.6], ["M9", 183.6, 27.6], ["M9", 183.6, 33.6], ["M9", 183.6, 39.6], ["M9", 183.6, 77.6], ["M9", 183.6, 83.6], ["M9", 183.6, 89.6], ["M9", 208.6, 2.6], ["M9", 208.6, 8.6], ["M9", 208.6, 14.6], ["M9", 208.6, 52.6], ["M9", 208.6, 58.6], ["M9", 208.6, 64.6], ["M9", 208.6, 102.6], ["M9", 208.6, 108.6], ["M9", 208.6, 114.6], ["M9", 233.6, 27.6], ["M9", 233.6, 33.6], ["M9", 233.6, 39.6], ["M9", 233.6, 77.6], ["M9", 233.6, 83.6], ["M9", 233.6, 89.6], ["M9", 258.6, 2.6], ["M9", 258.6, 8.6], ["M9", 258.6, 14.6], ["M9", 258.6, 52.6], ["M9", 258.6, 58.6], ["M9", 258.6, 64.6], ["M9", 258.6, 102.6], ["M9", 258.6, 108.6], ["M9", 258.6, 114.6], ["M9", 283.6, 27.6], ["M9", 283.6, 33.6], ["M9", 283.6, 39.6], ["M9", 283.6, 77.6], ["M9", 283.6, 83.6], ["M9", 283.6, 89.6], ["M9", 308.6, 2.6], ["M9", 308.6, 8.6], ["M9", 308.6, 14.6], ["M9", 308.6, 52.6], ["M9", 308.6, 58.6], ["M9", 308.6, 64.6], ["M9", 308.6, 102.6], ["M9", 308.6, 108.6], ["M9", 308.6, 114.6], ["M9", 333.6, 27.6], ["M9", 333.6, 33.6], ["M9", 333.6, 39.6], ["M9", 333.6, 77.6], ["M9", 333.6, 83.6], ["M9", 333.6, 89.6]]
sources.VSS = [["M9", 6.0, 25.0], ["M9", 6.0, 31.0], ["M9", 6.0, 37.0], ["M9", 6.0, 75.0], ["M9", 6.0, 81.0], ["M9", 6.0, 87.0], ["M9", 6.0, 125.0], ["M9", 6.0, 131.0], ["M9", 6.0, 137.0], ["M9", 6.0, 175.0], ["M9", 6.0, 181.0], ["M9", 6.0, 187.0], ["M9", 6.0, 225.0], ["M9", 6.0, 231.0], ["M9", 6.0, 237.0], ["M9", 6.0, 275.0], ["M9", 6.0, 281.0], ["M9", 6.0, 287.0], ["M9", 6.0, 325.0], ["M9", 6.0, 331.0], ["M9", 6.0, 337.0], ["M9", 31.0, 0.0], ["M9", 31.0, 6.0], ["M9", 31.0, 12.0], ["M9", 31.0, 50.0], ["M9", 31.0, 56.0], ["M9", 31.0, 62.0], ["M9", 31.0, 100.0], ["M9", 31.0, 106.0], ["M9", 31.0, 112.0], ["M9", 31.0, 150.0], ["M9", 31.0, 156.0], ["M9", 31.0, 162.0], ["M9", 31.0, 200.0], ["M9", 31.0, 206.0], ["M9", 31.0, 212.0], ["M9", 31.0, 250.0], ["M9", 31.0, 256.0], ["M9", 31.0, 262.0], ["M9", 31.0, 300.0], ["M9", 31.0, 306.0], ["M9", 31.0, 312.0], ["M9", 56.0, 25.0], ["M9", 56.0, 31.0], ["M9", 56.0, 37.0], ["M9", 56.0, 75.0], ["M9", 56.0, 81.0], ["M9", 56.0, 87.0], ["M9", 56.0, 125.0], ["M9", 56.0, 131.0], ["M9", 56.0, 137.0], ["M9", 56.0, 175.0], ["M9", 56.0, 181.0], ["M9", 56.0, 187.0], ["M9", 56.0, 225.0], ["M9", 56.0, 231.0], ["M9", 56.0, 237.0], ["M9", 56.0, 275.0], ["M9", 56.0, 281.0], ["M9", 56.0, 287.0], ["M9", 56.0, 325.0], ["M9", 56.0, 331.0], ["M9", 56.0, 337.0], ["M9", 81.0, 0.0], ["M9", 81.0, 6.0], ["M9", 81.0, 12.0], ["M9", 81.0, 50.0], ["M9", 81.0, 56.0], ["M9", 81.0, 62.0], ["M9", 81.0, 100.0], ["M9", 81.0, 106.0], ["M9", 81.0, 112.0], ["M9", 81.0, 150.0], ["M9", 81.0, 156.0], ["M9", 81.0, 162.0], ["M9", 81.0, 200.0], ["M9", 81.0, 206.0], ["M9", 81.0, 212.0], ["M9", 81.0, 250.0], ["M9", 81.0, 256.0], ["M9", 81.0, 262.0], ["M9", 81.0, 300.0], ["M9", 81.0, 306.0], ["M9", 81.0, 312.0], ["M9", 106.0, 25.0], ["M9", 106.0, 31.0], ["M9", 106.0, 37.0], ["M9", 106.0, 75.0], ["M9", 106.0, 81.0], ["M9", 106.0, 87.0], ["M9", 106.0, 125.0], ["M9", 106.0, 131.0], ["M9", 106.0, 137.0], ["M9", 106.0, 175.0], ["M9", 106.0, 181.0], ["M9", 106.0, 187.0], ["M9", 106.0, 225.0], ["M9", 106.0, 231.0], ["M9", 106.0, 237.0], ["M9", 106.0, 275.0], ["M9", 106.0, 281.0], ["M9", 106.0, 287.0], ["M9", 106.0, 325.0], ["M9", 106.0, 331.0], ["M9", 106.0, 337.0], ["M9", 131.0, 0.0], ["M9", 131.0, 6.0], ["M9", 131.0, 12.0], ["M9", 131.0, 50.0], ["M9", 131.0, 56.0], ["M9", 131.0, 62.0], ["M9", 131.0, 100.0], ["M9", 131.0, 106.0], ["M9", 131.0, 112.0], ["M9", 156.0, 25.0], ["M9", 156.0, 31.0], ["M9", 156.0, 37.0], ["M9", 156.0, 75.0], ["M9", 156.0, 81.0], ["M9", 156.0, 87.0], ["M9", 181.0, 0.0], ["M9", 181.0, 6.0], ["M9", 181.0, 12.0], ["M9", 181.0, 50.0], ["M9", 181.0, 56.0], ["M9", 181.0, 62.0], ["M9", 181.0, 100.0], ["M9", 181.0, 106.0], ["M9", 181.0, 112.0], ["M9", 206.0, 25.0], ["M9", 206.0, 31.0], ["M9", 206.0, 37.0], ["M9", 206.0, 75.0], ["M9", 206.0, 81.0], ["M9", 206.0, 87.0], ["M9", 231.0, 0.0], ["M9", 231.0, 6.0], ["M9", 231.0, 12.0], ["M9", 231.0, 50.0], ["M9", 231.0, 56.0], ["M9", 231.0, 62.0], ["M9", 231.0, 100.0], ["M9", 231.0, 106.0], ["M9", 231.0, 112.0], ["M9", 256.0, 25.0], ["M9", 256.0, 31.0], ["M9", 256.0, 37.0], ["M9", 256.0, 75.0], ["M9", 256.0, 81.0], ["M9", 256.0, 87.0], ["M9", 281.0, 0.0], ["M9", 281.0, 6.0], ["M9", 281.0, 12.0], ["M9", 281.0, 50.0], ["M9", 281.0, 56.0], ["M9", 281.0, 62.0], ["M9", 281.0, 100.0], ["M9", 281.0, 106.0], ["M9", 281.0, 112.0], ["M9", 306.0, 25.0], ["M9", 306.0, 31.0], ["M9", 306.0, 37.0], ["M9", 306.0, 75.0], ["M9", 306.0, 81.0], ["M9", 306.0, 87.0], ["M9", 331.0, 0.0], ["M9", 331.0, 6.0], ["M9", 331.0, 12.0], ["M9", 331.0, 50.0], ["M9", 331.0, 56.0], ["M9", 331.0, 62.0], ["M9", 331.0, 100.0], ["M9", 331.0, 106.0], ["M9", 331.0, 112.0]]
