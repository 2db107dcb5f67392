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

# An SRAM's read data leaves its macro about 250 ps after the clock at SS, so the register that takes it must stay
# near the macro. The timing-driven placement pulled data buffer registers up to 260 um toward their loads, behind
# repeaters (run p18), and those read paths failed setup once routed. The data buffer's read registers feed only
# the read mux and the merge, so each is drawn back to within reach of its macro, out of the macro band, and the
# repeaters that placement put before it are taken out. The tag table's and walker's read registers feed deep
# logic and stay where placement put them.
set sram_register_reach 20.0
set sram_register_macros {u_data_buffer.g_bank*}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr {round($sram_register_reach * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}

# the register behind a macro pin, through single-load buffers and inverters, and those cells
proc read_register {iterm} {
    set repeaters {}
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return {} }
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { lappend loads $load }
        }
        if {[llength $loads] != 1} { return {} }
        set load [lindex $loads 0]
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^S?DF} $master] && [[$load getMTerm] getName] eq "D"} { return [list $inst $repeaters] }
        if {![regexp {^(BUF|INV)} $master]} { return {} }
        lappend repeaters $inst
        set iterm [$inst findITerm Y]
    }
}

set drawn {}
set repeaters {}
set moved_chains 0
set farthest 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![string match $sram_register_macros [string map {\\ {}} [$inst getName]]]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [read_register $iterm] register chain
        if {$register eq "" || [$register getGroup] ne "NULL"} continue
        lassign [$register getLocation] x y
        set new_x [expr {min(max($x, [$box xMin] - $reach), [$box xMax] + $reach)}]
        set new_y [expr {min(max($y, [$box yMin] - $reach), [$box yMax] + $reach)}]
        if {$new_x == $x && $new_y == $y} continue
        # a point on a macro goes to that macro's nearer horizontal edge
        foreach other $macro_boxes {
            if {$new_x >= [$other xMin] && $new_x < [$other xMax] && $new_y >= [$other yMin] && $new_y < [$other yMax]} {
                if {$new_y - [$other yMin] < [$other yMax] - $new_y} {
                    set new_y [expr {[$other yMin] - round($row_height * $dbu)}]
                } else {
                    set new_y [$other yMax]
                }
            }
        }
        set farthest [expr {max($farthest, (abs($new_x - $x) + abs($new_y - $y)) / double($dbu))}]
        $register setLocation $new_x $new_y
        lappend drawn $register
        # inverter pairs cannot be taken out as buffers are, so such a chain is spread evenly from pin to register
        if {[lsearch -glob [lmap cell $chain { [$cell getMaster] getName }] INV*] >= 0} {
            set pin_box [$iterm getBBox]
            set steps [expr {[llength $chain] + 1}]
            set step 0
            foreach cell $chain {
                incr step
                $cell setLocation [expr {round([$pin_box xCenter] + ($new_x - [$pin_box xCenter]) * $step / double($steps))}] \
                    [expr {round([$pin_box yCenter] + ($new_y - [$pin_box yCenter]) * $step / double($steps))}]
            }
            incr moved_chains
        } else {
            lappend repeaters {*}$chain
        }
    }
}
if {[llength $repeaters]} { remove_buffers $repeaters }
puts [format "place: %d data buffer read registers drawn to within %.0f um of their macro, the farthest by %.1f um,\
%d repeaters before them taken out, %d chains with inverters moved along" [llength $drawn] $sram_register_reach \
    $farthest [llength $repeaters] $moved_chains]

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
