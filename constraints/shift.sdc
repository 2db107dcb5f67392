# both clocks from the tester
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode: every scan flop takes SI and every clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Every scan flop takes SI while scan_en is high, so the register port's crossing into clk (the held address,
# data and write flag into the access registers, and the request into its synchronizer) is never captured from
# D in shift. Its hold against the later clk tree is no shift hazard; the scan link between the two clocks goes
# through the lock-up latch into an SI pin and stays timed.
set_false_path -hold -from [get_clocks reg_clk] \
    -to [get_pins {u_reg_if.access_*/D u_reg_if.u_request_sync.stage?0?*/D}]

# The tester holds both resets inactive while it shifts, so no reset path is timed in this mode.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

source constraints/boundary.sdc
source constraints/interfaces.sdc
source scripts/aged/aged.tcl

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# north, south and east edges on the main clock
set main_inputs [concat $host_inputs $port_inputs $scan_inputs]
set main_outputs [concat $host_outputs $port_outputs $scan_outputs]
set_input_delay {*}$main_clock -max 1500 $main_inputs
set_input_delay {*}$main_clock -min 0 $main_inputs
set_output_delay {*}$main_clock -max 1500 $main_outputs
set_output_delay {*}$main_clock -min 0 $main_outputs

# west edge on the register port clock
set_input_delay {*}$register_clock -max 1500 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 1500 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs
