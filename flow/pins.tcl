source flow/settings.tcl

read_db $build_dir/scan/$design.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# x extent of the macros whose names match
proc macro_extent {pattern} {
    set low inf
    set high -inf
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp $pattern [plain_name $inst]]} continue
        set box [$inst getBBox]
        set low [expr {min($low, [$box xMin] / double($::dbu))}]
        set high [expr {max($high, [$box xMax] / double($::dbu))}]
    }
    if {$low == inf} { error "pins: no macro matches $pattern" }
    list $low $high
}

proc ports {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[regexp $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    if {![llength $names]} { error "pins: no port matches $pattern" }
    return $names
}

proc edge_range {edge extent} {
    lassign $extent low high
    format "%s:%.3f-%.3f" $edge $low $high
}

lassign [macro_extent {^u_burst_check\.}] context_west context_east
lassign [macro_extent {^u_(xrdy_queue|tag_table|walker)\.}] walker_west walker_east
lassign [macro_extent {^u_data_buffer\.}] buffer_west buffer_east

# A first placement that ignores the pins gives place_pins the cells' positions to order each group by. It is
# thrown away after the pins are placed.
global_placement -skip_io -density $place_density

# clock and reset at the middle of the north edge
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer $pin_layer_horizontal_edge -location [list $middle $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_horizontal_edge -location [list [expr {$middle + 0.96}] $die_height] -force_to_die_boundary

# north edge: completions over the data buffer, context records and read requests over the control columns
set_io_pin_constraint -pin_names [ports {^host_cpl_}] -region [edge_range top [list $buffer_west $buffer_east]]
set_io_pin_constraint -pin_names [ports {^host_ctx_}] -region [edge_range top [list 0 $context_east]]
set_io_pin_constraint -pin_names [ports {^host_rd_}] -region [edge_range top [list $walker_west $walker_east]]

# South edge: frames under the data buffer, transfer-ready and credit under the control columns. port_frame_ready
# enables every bit of the output beat register, so the frame pins are kept within frame_pin_span um of the
# middle of the data buffer with port_frame_ready at its centre, and the register and its enable tree stay
# compact. Spread over the whole buffer (180 um), the enable tree took 240 ps of the port's 310 ps budget.
set frame_pin_span 64.0
set frame_middle [expr {($buffer_west + $buffer_east) / 2.0}]
place_pin -pin_name port_frame_ready -layer $pin_layer_horizontal_edge -location [list $frame_middle 0] -force_to_die_boundary
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact [ports {^port_frame_}] port_frame_ready] \
    -region [edge_range bottom [list [expr {$frame_middle - $frame_pin_span / 2}] [expr {$frame_middle + $frame_pin_span / 2}]]]
set_io_pin_constraint -pin_names [ports {^port_xrdy_}] -region [edge_range bottom [list 0 $walker_west]]
set_io_pin_constraint -pin_names [ports {^port_credit_}] -region [edge_range bottom [list $walker_west $walker_east]]

# register port west, scan east
set_io_pin_constraint -pin_names [ports {^reg_}] -region [format "left:0-%.3f" $die_height]
set_io_pin_constraint -pin_names [ports {^scan_}] -region [format "right:0-%.3f" $die_height]

place_pins -hor_layers $pin_layer_vertical_edge -ver_layers $pin_layer_horizontal_edge -corner_avoidance 2.16 -min_distance 0.096

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus NONE
    }
}

save_stage pins
