source flow/settings.tcl

# One corner only: with two loaded, the ports' budgets from the mean clock arrival mix the corners, and the output
# paths read up to 20 ps better than sign-off, which times one corner a session. Hold was repaired at FF before.
read_corner SS
read_db $build_dir/route/$design.odb
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
set ::timing_role slow
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_values
set_dont_use $dont_use_cells

# The last setup, slew and capacitance misses on the routed wires, each round routed again. Sign-off read up to
# 2 ps below the flow's extraction on earlier layouts, so the ECO keeps 10 ps in hand. A round is kept for any
# gain, since a first round that missed by 4 ps was undone whole for too little gain.
remove_fillers
repair_routed_timing -extract_args [list -ext_model_file $rcx_rules] -skip_hold -more_rounds -all_gains -setup_margin 10

reroute_loops
filler_placement $filler_cells
global_connect
check_placement -verbose
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $build_dir/eco/drc.rpt
set router_faults [count_router_violations $build_dir/eco/drc.rpt]
set unrouted [unrouted_nets]
puts "eco: wiring faults $wiring_faults, router faults $router_faults, unrouted nets $unrouted"
write_route_summary eco $router_faults $wiring_faults $unrouted

save_stage eco

extract_parasitics -for_timing -ext_model_file $rcx_rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
