source flow/settings.tcl

read_corners
read_db $build_dir/grt/$design.odb
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
set ::timing_role slow
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_values
set_dont_use $dont_use_cells

# the global routes again, from the same placement, as guides for the detailed router
global_route
detailed_route -output_drc $build_dir/route/drc.rpt

# repairs on extracted wires, each round routed again
repair_routed_timing -extract_args [list -ext_model_file $rcx_rules] -hold_margin $hold_margin

reroute_loops

# Every row is filled. Decaps would be added after the wires and could break spacing to them, so the gaps get
# plain fillers only.
filler_placement $filler_cells
global_connect
check_placement -verbose
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $build_dir/route/drc.rpt
set router_faults [count_router_violations $build_dir/route/drc.rpt]
set unrouted [unrouted_nets]
puts "route: wiring faults $wiring_faults, router faults $router_faults, unrouted nets $unrouted"
write_route_summary route $router_faults $wiring_faults $unrouted

# saved before extraction, which drops the router's patches
save_stage route

extract_parasitics -for_timing -ext_model_file $rcx_rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
