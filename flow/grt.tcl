source flow/settings.tcl

read_corners
read_db $build_dir/stitch/$design.odb
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
set ::timing_role slow
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_values
set_dont_use $dont_use_cells

# Every clock net above the leaves keeps to M6 and M7 in both routers; only the ways into pins leave them.
set trunks [clock_trunk_nets]
puts "grt: [llength $trunks] clock trunk nets on M6 and M7"
set_net_routing -layers M6-M7 $trunks

# Trunk nets that reach over 60 um carry the rule clock_wide. It keeps every layer's own width and spacing: up to
# run p10 it was created with a width argument that the command does not take (ODB-1009), so it never widened a
# wire, and a rule of 0.16 um on M6 and M7 (a fifth of the resistance) left 567 router violations, most of them
# RectOnly and RightWayOnGridOnly on M6 where the wide wires jog past the power grid's via ladders (run C4 of
# p11). The rule still changes how the router ends these wires at their pins (tapers), so it is kept as the
# release layout was routed with it.
set wide_trunk_um 60.0
create_ndr -name clock_wide
set wide_trunks 0
foreach net $trunks {
    set driver [lsearch -inline -exact -index 0 [lmap iterm [$net getITerms] { list [$iterm isOutputSignal] $iterm }] 1]
    if {$driver eq ""} continue
    lassign [[lindex $driver 1] getAvgXY] ok dx dy
    set reach 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
    }
    if {$reach / double([[ord::get_db_block] getDefUnits]) > $wide_trunk_um} {
        assign_ndr -ndr clock_wide -net [$net getName]
        incr wide_trunks
    }
}
puts "grt: $wide_trunks trunk nets under clock_wide, reaching over $wide_trunk_um um"

file mkdir $build_dir/grt
global_route -congestion_report_file $build_dir/grt/congestion.rpt
estimate_parasitics -global_routing

# repairs on the routed estimate, then the routes of what they moved
global_route -start_incremental
repair_design

# Sizes and buffers first, then other thresholds for what they leave. In one pass the repair swapped 16,745 cells
# to SLVT, which took the share to 29% (run p14); after the first pass 128 ends missed.
repair_timing -setup -skip_vt_swap
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# clock pins on the global routes' layers
source flow/clock_report.tcl
lassign [write_clock_slew $build_dir/grt/clock_slew.rpt 45.0] pins over worst
puts [format "grt: clock slew at %d pins, %d over 45 ps, worst %.1f ps" $pins $over $worst]

save_stage grt
