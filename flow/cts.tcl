source flow/settings.tcl

read_corners
read_db $build_dir/place/$design.odb
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
set ::timing_role slow
read_sdc constraints/func.sdc
set_wire_values
set_dont_use $dont_use_cells

# Every clock gate drives the root of a subtree, often a strong buffer tens of microns away, and ICGx1 gave up to
# 70 ps there. Their clock input is the same 0.46 fF in every size, so all take ICGx4.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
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
set clock_trunk_pitch 50.0
set clock_register_root_buffer BUFx12f_ASAP7_75t_SL
set register_tap_offset 8.0
source flow/clock_top.tcl
detailed_placement

# The tree builder makes each tap's subtree, gates included, as if the tap were a clock of its own, and the
# register port's tree. Given the taps' nets instead, it balances nothing below a gate. A fanout limit while it
# runs keeps a gate from driving a dozen buffers spread over its part of the band (61 ps at global route).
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
set_max_fanout 6 [current_design]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew -max_slew $cts_max_slew -distance_between_buffers $cts_buffer_distance -no_gate_clones
foreach clock [all_clocks] { delete_clock $clock }
set_max_fanout 1000000 [current_design]

# A gate that drives more than one cell of its subtree takes the largest size, since ICGx4 to ICGx6p67DC gave 45
# to 53 ps at the first buffers below them. Gates keep their sizes from here on.
set strong_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set strong_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads > 1} {
        $inst swapMaster $strong_gate_master
        incr strong_gates
    }
    $inst setDoNotTouch 1
}
puts "cts: $strong_gates clock gates at ICGx8DC"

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
