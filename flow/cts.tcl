source flow/settings.tcl

read_corners
read_db $build_dir/place/$design.odb
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
set ::timing_role slow
read_sdc constraints/func.sdc
set_wire_values
set_dont_use $dont_use_cells

# Every gate takes ICGx5 before the tree is built, and the builder may pick no other size, since a swap after it
# moves one branch against the rest. ICGx1 to ICGx5 load the clock with 2.1 fF at SS and the DC sizes with 5.7 fF;
# 612 ICGx8DC gates and copies drew 1.2 mW at sign-off in release 1.1.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# gate copies per tap
set clock_taps_per_band 8
set clock_gate_stretches 16
set clock_gate_least_group 4
set clock_gate_most_loads 128
source flow/clock_gates.tcl

# planned top, down to the taps
set clock_trunk_buffer BUFx24_ASAP7_75t_SL
set clock_tap_buffer BUFx24_ASAP7_75t_SL
# two stages fewer than at 50 um, about 40 ps less latency; no trunk pin read over 45 ps at global route
set clock_trunk_pitch 75.0
set clock_register_root_buffer BUFx12f_ASAP7_75t_SL
set register_tap_offset 8.0
source flow/clock_top.tcl
detailed_placement

# The tree builder makes each tap's subtree, gates included, as if the tap were a clock of its own, and the
# register port's tree. Given the taps' nets instead, it balances nothing below a gate. Each leaf is a BUFx8 with
# at most 20 sinks, and no fanout limit binds the branches: under a limit of 6 the builder made 4,041 leaf buffers
# of 4.8 sinks (21.7 mW at sign-off). A slew aim of 25 ps keeps the nets from the gates to their leaf buffers
# near 45 ps at global route.
set clock_period [get_property [get_clocks clk] period]
set register_clock_period [get_property [get_clocks reg_clk] period]
foreach clock [all_clocks] { delete_clock $clock }
foreach net $tap_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { create_clock -name [$net getName] -period $clock_period [sta::db_to_sta_pin $iterm] }
    }
}
foreach net $register_tap_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { create_clock -name [$net getName] -period $register_clock_period [sta::db_to_sta_pin $iterm] }
    }
}
set_dont_use {ICGx1_* ICGx2_* ICGx3_* ICGx4_* ICG*DC_*}
set cts_cluster_size 20
set cts_leaf_buffer BUFx8_ASAP7_75t_SL
set cts_branch_slew 25
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew -max_slew $cts_branch_slew -distance_between_buffers $cts_buffer_distance -no_gate_clones \
    -sink_clustering_size $cts_cluster_size -sink_clustering_buffer $cts_leaf_buffer
foreach clock [all_clocks] { delete_clock $clock }

# gates keep their size from here on
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr gates
}
puts "cts: $gates clock gates held at their size"

# latency balanced over the taps
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_guess 20.0
set clock_balance_aim 15.0
set clock_balance_rounds 4
source flow/clock_balance.tcl
foreach inst $clock_top_insts { $inst setDoNotTouch 1 }
detailed_placement

estimate_parasitics -placement
report_clock_skew

# setup at SS; hold waits for the scan chains, which are stitched along the leaves of this tree
repair_design
repair_timing -setup

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage cts
