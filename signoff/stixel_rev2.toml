include = "signoff/stixel.limits.toml"
design = "build/rev2/design.json"

[files]
synth = "build/rev2/flow/results/1_synth.v"
odb = "build/rev2/flow/results/6_final.odb"
gds = "build/rev2/flow/results/6_final.gds"

# Own behavioural models with true writes
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/stixel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stixel.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops, ties every clock gate's test enable to scan_en and stitches 16 chains after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk flops to the reg_clk flops"

# Ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["res_tdata[24]", "res_tdata[25]", "res_tdata[26]", "res_tdata[27]", "res_tdata[28]", "res_tdata[29]", "res_tdata[30]", "res_tdata[31]", "axil_bresp", "axil_rresp", "axil_rdata[26]", "axil_rdata[27]", "axil_rdata[29]", "axil_rdata[31]"]
reason = "the result word's bits 31 to 24 are zero and every AXI4-Lite response is OKAY, as the interface gives them; only ID has bits in byte 3 of the read data, and its bits 26, 27, 29 and 31 are zero"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[3]"]
reason = "registers are word-addressed and no register field lies in byte 3"

