# main clock
create_clock -name clk -period 689 [get_ports clk]

# register port clock, asynchronous to clk
create_clock -name reg_clk -period 4000 [get_ports reg_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shifting is off in functional operation, so the scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/interfaces.sdc
source scripts/aged/aged.tcl

# clk to reg_clk crossings
# The two clocks are asynchronous. Every crossing goes through a synchronizer or a register held stable by the
# four-phase handshake, so one main clock period bounds the data against its request and hold has no meaning.
set_max_delay 689 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 689 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# asynchronous resets
# Both resets are asynchronous inputs sampled by a synchronizer in their own domain. The bound keeps the skew of the
# release within one main clock period, and hold has no meaning for an asynchronous edge.
set_max_delay 689 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# north edge, host interface
set_input_delay {*}$main_clock -max 280 $host_inputs
set_input_delay {*}$main_clock -min 0 $host_inputs
set_output_delay {*}$main_clock -max 280 $host_outputs
set_output_delay {*}$main_clock -min 0 $host_outputs

# south edge, port mux and receive path
set_input_delay {*}$main_clock -max 310 $port_inputs
set_input_delay {*}$main_clock -min 0 $port_inputs
set_output_delay {*}$main_clock -max 310 $port_outputs
set_output_delay {*}$main_clock -min 0 $port_outputs

# west edge, register port
set_input_delay {*}$register_clock -max 2000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 2000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# east edge, scan, at the tester's share of the period
# scan_in[0] heads the chain of the reg_clk flops, so it is timed on the register port clock. On the main clock it
# would be a crossing into reg_clk bounded by one main clock period from the mean tree latency, which the wire
# across the die cannot meet and which has no meaning while scan_en is low.
set scan_register_inputs [get_ports {scan_in[0]}]
set scan_main_inputs {}
for {set bit 1} {$bit < 24} {incr bit} {
    lappend scan_main_inputs [get_ports [format {scan_in[%d]} $bit]]
}
set_input_delay {*}$main_clock -max 207 $scan_main_inputs
set_input_delay {*}$main_clock -min 0 $scan_main_inputs
set_input_delay {*}$register_clock -max 207 $scan_register_inputs
set_input_delay {*}$register_clock -min 0 $scan_register_inputs
set_output_delay {*}$main_clock -max 207 $scan_outputs
set_output_delay {*}$main_clock -min 0 $scan_outputs
