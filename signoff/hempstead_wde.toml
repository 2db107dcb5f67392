include = "signoff/hempstead_wde.limits.toml"
design = "design.json"

# Whole runs took 92 to 150 minutes under load, so every tool's time-out is taken three times. This did not keep
# the rtl check on its first reading of the RTL: with it, a whole run of release 1.1's layout still read the RTL a
# second way after about 70 minutes of random cycles, which took 2 minutes alone (runs/p16_power.rst, run q1).
patience = 3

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

# register port bits that no register takes
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are words, so address bits 1:0 are ignored, and no writable field reaches above bit 23"

# crossings between clk and reg_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.clk_ack", "u_reg_if.request", "u_regs.log_not_empty"]
reason = "request and acknowledge of the four-phase register handshake, and the interrupt level, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data", "u_reg_if.held_write", "u_reg_if.held_word", "u_reg_if.held_wdata"]
reason = "held stable from before the request rises until its acknowledge is seen; the receiving registers load only on the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage"]
modes = ["func"]
reason = "asynchronous reset input into the two-stage reset synchronizer of clk, whose output every unit registers once more outside this crossing"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.stage"]
modes = ["func"]
reason = "asynchronous reset input into the two-stage reset synchronizer of reg_clk"

# east edge in functional mode: scan ports carry no traffic there, and keep the tester's share of the main period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.207]
output_ns = [0.0, 0.207]
