include = "signoff/hempstead_wde.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/hempstead_wde.v"
def = "build/flow/final/hempstead_wde.def"
gds = "build/flow/final/hempstead_wde.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# sign-off reads the SRAM views without their power groups, so that the limits' macro power is the whole SRAM power
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "build/aged/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/aged/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

# scan chains are stitched in the layout, and the RTL ties the scan outputs low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement; the RTL has the ports with scan_out tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lock-up latch between the reg_clk flops and the clk flops of scan chain 0"
