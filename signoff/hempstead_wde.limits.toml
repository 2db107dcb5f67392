# hempstead_wde: the specification's limits for the one level of the block
kind = "block"
kit = "asap7"
# planned about 75,000 cells; the ceiling is twice that
cells = 150000

[limits]
ir_drop_pct = 3
# maximum transition on clock nets in the aged set-up; the command judges it at the registers' clock pins
clock_slew_ps = 45

[timing]
max_slew_ns = 0.070
# crossings between clk and reg_clk and the asynchronous resets are bounded by one main clock period
max_delay_ns = 0.689

# main clock, 1.45 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.689
uncertainty_ns = [0.008, 0.020]

# register port clock, 250 MHz, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

# scan shift at 200 MHz on both clock inputs
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# north edge: host interface
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

# south edge: port mux and receive path
[[timing.port]]
name = "port_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

# west edge: register port on reg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan shift: tester budget of 30% of the shift period on every timed port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

# neighbours' drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop is computed with these SRAM powers at the main clock; they are the whole SRAM power,
# so the SRAM Liberty views that sign-off reads carry no power of their own
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5

# sustained workload with 2,000-cycle host read latency: 66 cycles a frame at 32 slots, 170 at 12,
# and between them interval <= 1996.8 / SLOTS + 3.6, with 0.01 for rounding (the workload prints FIGURE slots and FIGURE frame_interval_cycles)
[[goal]]
figure = "frame_interval_over_bound_cycles"
value = "bench_frame_interval_cycles - 1996.8 / bench_slots - 3.6"
max = 0.01

# a transfer-ready becomes a host read request within 16 cycles without contention
[[goal]]
figure = "bench_max_xrdy_to_read_cycles"
max = 16

# the two-cycle pick keeps the stream full of the shortest frames (one header and one data beat)
[[goal]]
figure = "bench_max_short_frame_interval_cycles"
max = 2.0

# outline at RTL freeze: 572.40 x 143.10 um, 4:1, from 62% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 81911
