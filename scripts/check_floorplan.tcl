# usage: openroad -exit scripts/check_floorplan.tcl; CHECK_DEF (placed) and CHECK_FLOORPLAN_DEF (as synthesized)
# may name other layouts. Exits non-zero on any violation, and when it cannot run.
source flow/settings.tcl

set placed_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/place/$design.def"}]
set floorplan_def [expr {[info exists ::env(CHECK_FLOORPLAN_DEF)] ? $::env(CHECK_FLOORPLAN_DEF) : "$build_dir/floorplan/$design.def"}]
foreach file [list $placed_def $floorplan_def flow/settings.tcl scripts/aged/aged.tcl] {
    if {![file readable $file]} {
        puts "check_floorplan: cannot read $file"
        exit 2
    }
}

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}
proc pass {message} {
    puts "pass $message"
}
proc um {value} {
    expr {$value / double($::dbu)}
}

# starting utilization, from the floorplan as synthesized
read_kit_lefs
read_def $floorplan_def
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_box [$block getCoreArea]
set core_area [expr {[um [$core_box dx]] * [um [$core_box dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $used / $core_area}]
if {abs($utilization - 100 * $target_utilization) > 1.0} {
    fail [format "starting utilization %.2f%%, target %.0f%% within a point" $utilization [expr {100 * $target_utilization}]]
} else {
    pass [format "starting utilization %.2f%%" $utilization]
}
odb::dbChip_destroy [[ord::get_db] getChip]

# the placed design
read_def $placed_def
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - $aspect_ratio) > 0.01 * $aspect_ratio} {
    fail [format "outline %.2f x %.2f um is %.3f:1, not %.0f:1 with long edges north and south" $die_width $die_height $ratio $aspect_ratio]
} else {
    pass [format "outline %.2f x %.2f um, %.3f:1, long edges north and south" $die_width $die_height $ratio]
}

# macros: columns west to east, pairs face to face, MY on the left and R0 on the right
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
if {[llength $macros] != 34} {
    fail "[llength $macros] macros, 34 expected"
}
set columns [dict create]
foreach inst $macros {
    dict lappend columns [[$inst getBBox] xMin] $inst
}
set column_keys [lsort -integer [dict keys $columns]]
if {[llength $column_keys] != 28} {
    fail "[llength $column_keys] macro columns, 28 expected"
}
set tier_bottom inf
set tier_top -inf
foreach inst $macros {
    set tier_bottom [expr {min($tier_bottom, [[$inst getBBox] yMin])}]
    set tier_top [expr {max($tier_top, [[$inst getBBox] yMax])}]
}
set wrong {}
set channels {}
set index 0
foreach key $column_keys {
    foreach inst [dict get $columns $key] {
        # a low macro of a stacked pair is flipped upside down, its clock pin toward the south band
        set box [$inst getBBox]
        set low [expr {[[$inst getMaster] getHeight] < ($tier_top - $tier_bottom) / 2 + $dbu && [$box yMax] < ($tier_top + $tier_bottom) / 2 + $dbu}]
        set want [lindex {MY R0 R180 MX} [expr {$index % 2 + 2 * $low}]]
        if {[$inst getOrient] ne $want} {
            lappend wrong "[plain_name $inst] [$inst getOrient]"
        }
    }
    if {$index + 1 < [llength $column_keys]} {
        set east_edge [tcl::mathfunc::max {*}[lmap inst [dict get $columns $key] { [$inst getBBox] xMax }]]
        set gap [um [expr {[lindex $column_keys $index+1] - $east_edge}]]
        if {$index % 2 == 0} {
            lappend channels [list $east_edge [lindex $column_keys $index+1] $gap]
        } elseif {abs($gap) > 0.001} {
            fail [format "pairs %d and %d do not stand back to back (gap %.3f um)" [expr {$index / 2}] [expr {$index / 2 + 1}] $gap]
        }
    }
    incr index
}
if {[llength $wrong]} {
    fail "[llength $wrong] macros face the wrong way: [lrange $wrong 0 3]"
} else {
    pass "macro orientation: MY west and R0 east in each of [llength $channels] facing pairs, low macros of stacks flipped"
}

# west to east order of the stores
proc west_edge {pattern} {
    set low inf
    foreach inst $::macros {
        if {[regexp $pattern [plain_name $inst]]} { set low [expr {min($low, [[$inst getBBox] xMin])}] }
    }
    return $low
}
set order [lmap pattern {{^u_burst_check\.} {^u_xrdy_queue\.} {^u_walker\.} {^u_data_buffer\.}} { west_edge $pattern }]
if {$order ne [lsort -real $order] || "inf" in $order} {
    fail "stores out of order west to east: context, queue, descriptors, data buffer"
} else {
    pass "stores west to east: context, queue and tags, descriptors, data buffer"
}

# channels: wide enough, alike, and clear of cells
set widths [lmap channel $channels { lindex $channel 2 }]
set narrowest [tcl::mathfunc::min {*}$widths]
set widest [tcl::mathfunc::max {*}$widths]
if {$narrowest < $least_channel || $widest - $narrowest > $site_width} {
    fail [format "channels %.3f to %.3f um, at least %.1f and alike" $narrowest $widest $least_channel]
} else {
    pass [format "%d channels of %.3f um" [llength $channels] $narrowest]
}
set intruders {}
foreach inst $cells {
    set box [$inst getBBox]
    foreach channel $channels {
        lassign $channel west east
        if {[$box xMax] > $west && [$box xMin] < $east && [$box yMax] > $tier_bottom && [$box yMin] < $tier_top} {
            lappend intruders [plain_name $inst]
        }
    }
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMax] > [$macro_box xMin] && [$box xMin] < [$macro_box xMax] && [$box yMax] > [$macro_box yMin] && [$box yMin] < [$macro_box yMax]} {
            lappend intruders [plain_name $inst]
        }
    }
}
if {[llength $intruders]} {
    fail "[llength $intruders] cells in a channel or on a macro: [lrange $intruders 0 3]"
} else {
    pass "channels and macros clear of cells"
}

# pins: sides, and places over the stores
proc pin_box {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}
set buffer_west [west_edge {^u_data_buffer\.}]
set side_rules {
    {^host_cpl_}    north buffer
    {^host_(rd|ctx)_} north control
    {^port_frame_}  south buffer
    {^port_(xrdy|credit)_} south control
    {^reg_}         west any
    {^scan_}        east any
    {^(clk|rst_n)$} north any
}
set misplaced {}
set high_layers {}
set unplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    if {![llength [$bterm getBPins]]} {
        lappend unplaced $name
        continue
    }
    lassign [pin_box $bterm] x0 y0 x1 y1 layer
    if {[scan $layer M%d level] != 1 || $level > 7} {
        lappend high_layers "$name $layer"
    }
    set side [expr {$y1 >= [$die yMax] ? "north" : $y0 <= [$die yMin] ? "south" : $x0 <= [$die xMin] ? "west" : $x1 >= [$die xMax] ? "east" : "inside"}]
    set rule_found 0
    foreach {pattern want region} $side_rules {
        if {![regexp $pattern $name]} continue
        set rule_found 1
        set middle [expr {($x0 + $x1) / 2}]
        if {$side ne $want || ($region eq "buffer" && $middle < $buffer_west) || ($region eq "control" && $middle >= $buffer_west)} {
            lappend misplaced "$name ($side)"
        }
        break
    }
    if {!$rule_found} {
        lappend misplaced "$name (no rule)"
    }
}
foreach name {clk rst_n} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} continue
    lassign [pin_box $bterm] x0 y0 x1 y1
    if {abs(($x0 + $x1) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) > 2 * $dbu} {
        lappend misplaced "$name (not at the middle of the north edge)"
    }
}
if {[llength $unplaced]} {
    fail "[llength $unplaced] pins unplaced: [lrange $unplaced 0 3]"
}
if {[llength $misplaced]} {
    fail "[llength $misplaced] pins on the wrong side or place: [lrange $misplaced 0 3]"
} else {
    pass "$signal_pins signal pins on their sides: host north, port south, register west, scan east, clock and reset at the middle of the north edge"
}

# routing layers: signals and clock trunks on M7 and below, M8 and M9 for power only
set power_layers {}
set power_pin_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
                lappend power_layers "[$net getName] [[$box getTechLayer] getName]"
            }
        }
    }
}
set def_handle [open $placed_def]
set in_nets 0
while {[gets $def_handle line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} { set in_nets 0 }
    if {$in_nets && [regexp {(ROUTED|NEW) (M8|M9) } $line -> kind layer]} {
        lappend power_layers "signal wire $layer"
    }
}
close $def_handle
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend power_pin_layers "$name has no pin"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} { lappend power_pin_layers "$name [[$box getTechLayer] getName]" }
        }
    }
}
set aged_text [read [open scripts/aged/aged.tcl]]
if {![regexp {\n\s*set_routing_layers -signal M2-M7 -clock M6-M7\s*\n} $aged_text]} {
    fail "the aged set-up does not route signals on M2-M7 and clock trunks on M6-M7"
} elseif {[llength $high_layers] || [llength $power_layers] || [llength $power_pin_layers]} {
    fail "layers: [llength $high_layers] signal pins above M7, [llength $power_layers] signal wires on M8 or M9, power pins off M9: [lrange [concat $high_layers $power_layers $power_pin_layers] 0 3]"
} else {
    pass "signals on M1 to M7 (routed on M2-M7, clock trunks on M6-M7), M8 and M9 for power, power pins on M9"
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
exit 0
