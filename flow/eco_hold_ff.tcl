source flow/settings.tcl

# Port budgets count from the mean clock arrival, which the session of two corners before this one takes between
# them, so some output ports read better there than at FF alone (host_rd_addr[34] at -4.7 ps after it). The last
# hold pass is made at FF alone, as sign-off times it.
read_corner FF
read_db $build_dir/eco/$design.odb
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
set ::timing_role fast
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_values
set_dont_use $dont_use_cells

remove_fillers
repair_routed_timing -extract_args [list -ext_model_file $rcx_rules] -hold_margin 1.0 -skip_design

reroute_loops
filler_placement $filler_cells
global_connect
check_placement -verbose
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $build_dir/eco/drc.rpt
set router_faults [count_router_violations $build_dir/eco/drc.rpt]
set unrouted [unrouted_nets]
puts "eco: hold at FF alone, wiring faults $wiring_faults, router faults $router_faults, unrouted nets $unrouted"
write_route_summary eco $router_faults $wiring_faults $unrouted

save_stage eco
