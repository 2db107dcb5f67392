source flow/settings.tcl

read_corner SS
read_db $build_dir/pdn/$design.odb
set ::timing_role slow
read_sdc constraints/func.sdc
set_wire_values
set_dont_use $dont_use_cells

# a buffer at every port that switches, so that the neighbours see one known load and drive
buffer_ports

global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# buffer trees for scan_en and long nets, slew and capacitance
repair_design
detailed_placement

# a second pass on the legal placement, for the nets whose wires legalization lengthened
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# cells and thresholds
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set fast_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast_cells }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
file mkdir $build_dir/place
set handle [open $build_dir/place/summary.txt w]
puts $handle [format "cells %d" $cells]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "slvt_share_pct %.1f" [expr {100.0 * $fast_cells / max(1, $cells)}]]
puts $handle [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $handle

save_stage place
