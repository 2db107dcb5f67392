# Planned top of the clk tree: a root buffer under the clk pin, and a binary tree of equal branches along the
# north band down to the centres of stretches clock_tap_pitch wide, where each stretch has a tap in each band. A
# tap drives every register, SRAM clock pin and clock gate of its stretch and band through the subtree that the
# tree builder makes below it.

proc clock_tap_of {x y} {
    set band [expr {$y > $::tier_middle ? "north" : "south"}]
    set stretch [expr {min($::clock_taps_per_band - 1, max(0, int(($x - $::core_left) / $::clock_tap_pitch)))}]
    list $band $stretch
}

proc top_cell {name master x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    set half_width [expr {[$master getWidth] / 2}]
    $inst setLocation [expr {round($x * $::dbu) - $half_width}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::clock_top_insts $inst
    return $net
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set tier_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set clock_tap_pitch [expr {[$core dx] / double($dbu) / $clock_taps_per_band}]
set trunk_master [$db findMaster $clock_trunk_buffer]
set tap_master [$db findMaster $clock_tap_buffer]

# each band's middle row and the row nearest the tier
foreach band {north south} {
    set low 1e12
    set high 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set north [expr {[$box yMin] / double($dbu) > $tier_middle}]
        if {$north != ($band eq "north")} continue
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
    }
    dict set band_middle $band [expr {round(($low + $high) / 2.0 / $dbu / $row_height) * $row_height}]
    dict set band_edge $band [expr {($band eq "north" ? $low : $high - round($row_height * $dbu)) / double($dbu)}]
}

# loads of clk by tap
set clock_net [[$block findBTerm clk] getNet]
set tap_loads [dict create]
foreach iterm [$clock_net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    dict lappend tap_loads [clock_tap_of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $iterm
}

# One tree runs along the north band, and each stretch's branch ends in a tap for the north band and a crossing
# of the tier to a tap for the south band, straight down from it (86 um on M7, from the row next to the tier to
# the row next to it on the other side). A path between the bands at one stretch then shares the clock up to the
# last branch. With a tree for each band, started from one root, such paths shared only the root, and their launch
# and capture differed by about 90 ps under the derates.
set clock_top_insts {}
set port_x [expr {[[[$block findBTerm clk] getBBox] xCenter] / double($dbu)}]
set y [dict get $band_middle north]
set root_net [top_cell clock_root $trunk_master $port_x $y $clock_net]
set tap_nets {}

# Every branch has a driver of its own at the point where it starts, since one cell driving both halves of a
# level gave 42 to 45 ps at their far ends, and 34 ps alone.
set arrivals [list $root_net $core_middle]
set span [expr {$clock_taps_per_band * $clock_tap_pitch / 2.0}]
set level 0
while {$span > $clock_tap_pitch / 2.0 + 1e-6} {
    set span [expr {$span / 2.0}]
    incr level
    set segments [expr {int(ceil($span / $clock_trunk_pitch - 1e-6))}]
    set next {}
    foreach {net x} $arrivals {
        foreach sign {-1 1} {
            set end_x [expr {$x + $sign * $span}]
            set name clock_level${level}_[expr {int($end_x)}]
            set branch [top_cell $name $trunk_master $x $y $net]

            # long branches are cut into equal segments by repeaters
            for {set segment 1} {$segment < $segments} {incr segment} {
                set repeater_x [expr {$x + $sign * $span * $segment / $segments}]
                set branch [top_cell ${name}_repeater$segment $trunk_master $repeater_x $y $branch]
            }
            lappend next $branch $end_x
        }
    }
    set arrivals $next
}

# taps at the stretches' centres; the tree builder makes each stretch's subtree from its tap's net
foreach {net x} $arrivals {
    set stretch [expr {int(($x - $core_left) / $clock_tap_pitch)}]
    set inputs [dict create north $net]
    if {[dict exists $tap_loads [list south $stretch]]} {
        dict set inputs south [top_cell clock_crossing$stretch $trunk_master $x [dict get $band_edge north] $net]
    }
    dict for {band input} $inputs {
        set key [list $band $stretch]
        if {![dict exists $tap_loads $key]} continue
        set tap_y [expr {$band eq "north" ? $y : [dict get $band_edge south]}]
        set tap_net [top_cell clock_${band}_tap$stretch $tap_master $x $tap_y $input]
        foreach iterm [dict get $tap_loads $key] {
            $iterm disconnect
            $iterm connect $tap_net
        }
        lappend tap_nets $tap_net
        dict unset tap_loads $key
    }
}
if {[dict size $tap_loads]} {
    error "clock_top: loads of clk left without a tap: [dict keys $tap_loads]"
}

puts [format "clock_top: %d buffers, %d taps, stretches of %.2f um, trunk at %.2f um" \
    [llength $clock_top_insts] [llength $tap_nets] $clock_tap_pitch $y]

# The register port's clock: a root beside its pin, in the south band, and one crossing of the tier to a tap in
# each band, all in the register port's fence. The root alone gave 45 ps at the builder's crossing.
set register_clock_net [[$block findBTerm reg_clk] getNet]
set register_loads [dict create]
foreach iterm [$register_clock_net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    dict lappend register_loads [expr {$y / double($dbu) > $tier_middle ? "north" : "south"}] $iterm
}
set fence [$block findGroup west_end]
set fence_x [expr {$core_left + $register_tap_offset}]
set pin_y [expr {[[[$block findBTerm reg_clk] getBBox] yCenter] / double($dbu)}]
set register_root_net [top_cell clock_register_root [$db findMaster $clock_register_root_buffer] [expr {$core_left + 1.0}] $pin_y $register_clock_net]
set register_crossing_net [top_cell clock_register_crossing $trunk_master $fence_x [dict get $band_edge south] $register_root_net]
set register_tap_nets {}
dict for {band loads} $register_loads {
    set tap_y [expr {$band eq "north" ? [dict get $band_edge north] : $pin_y}]
    set tap_net [top_cell clock_register_${band}_tap $tap_master $fence_x $tap_y $register_crossing_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tap_net
    }
    lappend register_tap_nets $tap_net
}
foreach inst [lrange $clock_top_insts end-[expr {[dict size $register_loads] + 1}] end] { $fence addInst $inst }
