source flow/settings.tcl

read_corners
read_db $build_dir/place/$design.odb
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

# One tree for clk reaches the registers, the clock gates and the SRAM clock pins together, so the SRAMs count in
# the skew. Trunks go on M6 and M7 by the clock layer range that the aged set-up gives.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew -max_slew $cts_max_slew -distance_between_buffers $cts_buffer_distance

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_skew

# setup at SS; hold waits for the scan chains, which are stitched along the leaves of this tree
repair_design
repair_timing -setup

# The repairs size some gates down again (29 to ICGx1, x2 or x3 in p8), and the three at ICGx1 gave 52 to 60 ps
# of slew and the latest sink (skew 61.2 ps at SS). Gates below ICGx4 go back to it, and every gate then keeps
# its size through the later repairs and the power recovery.
set weak_gates 0
foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match ICG* $master_name]} continue
    if {[regexp {^ICGx[123]_} $master_name]} {
        $inst swapMaster $gate_master
        incr weak_gates
    }
    $inst setDoNotTouch 1
}
puts "cts: $weak_gates clock gates back to ICGx4"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage cts
