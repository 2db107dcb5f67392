source flow/settings.tcl

read_kit_lefs
read_corner SS
read_verilog $build_dir/synth/$design.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# areas of the netlist as synthesized
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# frozen outline, 4:1, with the core margin all round
set margin2 [expr {2 * $core_margin}]
set core_width [expr {$die_width - $margin2}]
set core_height [expr {$die_height - $margin2}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

source flow/macros.tcl

# rows and taps
# The tier holds no rows: its channels are for the macros' pins, and the space under the tag memory opens onto
# the queue's channel. Every cell sits in the north or south band beside a tap.
cut_rows -halo_width_x 0 -halo_width_y $tier_halo -row_min_width $row_min_width
set tier_low [expr {round(($tier_bottom - $tier_halo) * $dbu)}]
set tier_high [expr {round(($tier_top + $tier_halo) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $tier_low && [$box yMin] < $tier_high} {
        odb::dbRow_destroy $row
    }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 0 -halo_width_y $tier_halo -row_min_width $row_min_width

# register port at the west end
# The register port and register file cells are fenced into the west end of both bands, beside their pins. The
# fence is sized for its cells at a low density, so that repair buffers fit beside them.
set west_cells {}
set west_area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^u_(reg_if|regs|regs_gate)\.} [plain_name $inst]]} {
        lappend west_cells $inst
        set master [$inst getMaster]
        set west_area [expr {$west_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
if {![llength $west_cells]} {
    error "floorplan: no register port cells (u_reg_if, u_regs) found"
}
set band_height [expr {$core_height - $tier_height - 2 * $tier_halo}]
set fence_width [expr {max($west_fence_least, $west_area / ($west_fence_density * $band_height))}]
set fence_width [expr {ceil($fence_width / $site_width) * $site_width}]
set fence_east [expr {$core_margin + $fence_width}]

# The fence's boxes end on the rows that are left on either side of the tier, so that it covers whole rows only.
set south_top 0
set north_bottom [expr {round(($core_margin + $core_height) * $dbu)}]
set rows_bottom $north_bottom
set rows_top 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_bottom [expr {min($rows_bottom, [$box yMin])}]
    set rows_top [expr {max($rows_top, [$box yMax])}]
    if {[$box yMax] <= $tier_low} { set south_top [expr {max($south_top, [$box yMax])}] }
    if {[$box yMin] >= $tier_high} { set north_bottom [expr {min($north_bottom, [$box yMin])}] }
}
set fence_left [expr {round($core_margin * $dbu)}]
set fence_right [expr {round($fence_east * $dbu)}]
set region [odb::dbRegion_create $block west_end]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fence_left $rows_bottom $fence_right $south_top
odb::dbBox_create $region $fence_left $north_bottom $fence_right $rows_top
set group [odb::dbGroup_create $region west_end]
foreach inst $west_cells {
    $group addInst $inst
}
puts [format "floorplan: %d register port cells fenced in the west %.2f um" [llength $west_cells] $fence_width]

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%, channel %.3f um" \
    $die_width $die_height $core_width $core_height $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $channel]

save_stage floorplan
