# scan_en tree, planned from the placement
#
# scan_en reaches every SE pin (about 18,900). Case analysis holds it in both modes, so the timing repairs never
# see its slew, and power recovery sized an earlier tree down below the 70 ps limit. The tree is therefore built
# here from the loads' places: a root buffer at the port, a spine of buffers along each band from the east end,
# and leaf buffers that each drive a short run of SE pins. Every cell and net of it is then dont_touch, so no
# later repair, recovery or ECO resizes or rebuffers it.

# An SE pin is 1.05 fF. Runs of 40 behind BUFx8 (50 fF with wire) gave 87 to 102 ps at SS, so a leaf drives 24
# behind BUFx12f (about 30 fF). A spine buffer for 20 um of band (up to 15 leaves) gave 80 ps at SS, so it
# drives 10 um.
set scan_enable_leaf_pins 24
set scan_enable_spine_pitch 10.0
set scan_enable_leaf_cell BUFx12f_ASAP7_75t_L
set scan_enable_spine_cell BUFx16f_ASAP7_75t_L
set scan_enable_root_cell BUFx16f_ASAP7_75t_L

proc scan_enable_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "scan_enable: no cell $name" }
    return $master
}

# Loads of the port's net, through the buffers and inverter pairs that earlier repairs put in, which are removed.
# A load behind an odd count of inverters would take the inverted enable, which no netlist of this design has.
proc scan_enable_collect {port_net} {
    set loads {}
    set queue [list [list $port_net 0]]
    set removed 0
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue [list $out [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]] }
                $iterm disconnect
                [$inst findITerm Y] disconnect
                odb::dbInst_destroy $inst
                incr removed
            } elseif {$inverted} {
                error "scan_enable: [$inst getName] ($master) takes scan_en inverted"
            } else {
                # the clock gates are dont_touch from the tree on, and their SE pins move to the new leaves too
                if {[$inst isDoNotTouch]} {
                    $inst setDoNotTouch 0
                    lappend ::scan_enable_held $inst
                }
                lappend loads $iterm
            }
        }
        if {$net ne $port_net} { odb::dbNet_destroy $net }
    }
    return [list $loads $removed]
}

proc scan_enable_cell {master name x y} {
    set inst [odb::dbInst_create $::block $master $name]
    set dbu $::dbu
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc scan_enable_net {name} {
    odb::dbNet_create $::block $name
}

set scan_port [$block findBTerm $scan_enable_port]
if {$scan_port eq "NULL"} { error "scan_enable: no port $scan_enable_port" }
set scan_port_net [$scan_port getNet]

set scan_enable_held {}
set tree_net $scan_port_net
lassign [scan_enable_collect $tree_net] scan_loads scan_removed
foreach iterm $scan_loads { $iterm disconnect }

# bands by the macro tier: loads above its middle go to the north spine, the rest to the south one
set tier_low 1e9
set tier_high -1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set tier_low [expr {min($tier_low, [$box yMin] / double($dbu))}]
    set tier_high [expr {max($tier_high, [$box yMax] / double($dbu))}]
}
set tier_middle [expr {($tier_low + $tier_high) / 2.0}]

set bands [dict create north {} south {}]
foreach iterm $scan_loads {
    lassign [$iterm getAvgXY] ok x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    dict lappend bands [expr {$y > $tier_middle ? "north" : "south"}] [list $x $y $iterm]
}

# Loads in the register port fence get leaves of their own, and these leaves and the spine buffers over the
# fence join its group. A buffer outside the group is legalized out of the fence, and in p8 four SE pins there
# read 70.3 to 71.1 ps at SS.
set fence_group [$block findGroup west_end]
if {$fence_group eq "NULL"} { error "scan_enable: no group west_end" }
set fence_east 0.0
foreach box [[$fence_group getRegion] getBoundaries] {
    set fence_east [expr {max($fence_east, [$box xMax] / double($dbu))}]
}
proc scan_enable_fenced {iterm} {
    set group [[$iterm getInst] getGroup]
    expr {$group ne "NULL" && [$group getName] eq "west_end"}
}

set leaf_master [scan_enable_master $scan_enable_leaf_cell]
set spine_master [scan_enable_master $scan_enable_spine_cell]
set root_master [scan_enable_master $scan_enable_root_cell]
set scan_cells {}
set scan_nets {}
set die_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]

set root_net $tree_net
set pin_box [$scan_port getBBox]
set root_x [expr {min([$pin_box xMin] / double($dbu), $die_right - 2.0)}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set root [scan_enable_cell $root_master scan_en_root $root_x $root_y]
lappend scan_cells $root
[$root findITerm A] connect $root_net
set root_out [scan_enable_net scan_en_root_net]
lappend scan_nets $root_out
[$root findITerm Y] connect $root_out

set leaf_count 0
set spine_count 0
dict for {band loads} $bands {
    if {![llength $loads]} continue
    set loads [lsort -real -index 0 $loads]
    set ys [lsort -real [lmap load $loads { lindex $load 1 }]]
    set band_y [lindex $ys [expr {[llength $ys] / 2}]]

    # leaves: runs of SE pins in x order, each buffer at its run's median, fenced and free loads apart
    set runs {}
    foreach fenced {1 0} {
        set part [lsearch -all -inline -index 3 [lmap load $loads { list {*}$load [scan_enable_fenced [lindex $load 2]] }] $fenced]
        for {set first 0} {$first < [llength $part]} {incr first $scan_enable_leaf_pins} {
            lappend runs [list $fenced [lrange $part $first [expr {$first + $scan_enable_leaf_pins - 1}]]]
        }
    }
    set leaves {}
    foreach entry $runs {
        lassign $entry fenced run
        set xs [lsort -real [lmap load $run { lindex $load 0 }]]
        set ry [lsort -real [lmap load $run { lindex $load 1 }]]
        set x [lindex $xs [expr {[llength $xs] / 2}]]
        set y [lindex $ry [expr {[llength $ry] / 2}]]
        set leaf [scan_enable_cell $leaf_master scan_en_leaf_${band}_$leaf_count $x $y]
        if {$fenced} { $fence_group addInst $leaf }
        set net [scan_enable_net scan_en_leaf_${band}_${leaf_count}_net]
        [$leaf findITerm Y] connect $net
        foreach load $run { [lindex $load 2] connect $net }
        lappend scan_cells $leaf
        lappend scan_nets $net
        lappend leaves [list $x $leaf]
        incr leaf_count
    }

    # spine: from the east end westwards, one buffer a pitch, each driving the next and the leaves of its span
    set driver_net $root_out
    set span_right $die_right
    set leaves [lsort -real -decreasing -index 0 $leaves]
    while {[llength $leaves]} {
        set span_left [expr {$span_right - $scan_enable_spine_pitch}]
        set span {}
        while {[llength $leaves] && [lindex $leaves 0 0] >= $span_left} {
            lappend span [lindex $leaves 0]
            set leaves [lrange $leaves 1 end]
        }
        set span_right $span_left
        if {![llength $span]} continue
        set x [expr {$span_left + $scan_enable_spine_pitch / 2.0}]
        set spine [scan_enable_cell $spine_master scan_en_spine_${band}_$spine_count $x $band_y]
        if {$x < $fence_east} { $fence_group addInst $spine }
        set net [scan_enable_net scan_en_spine_${band}_${spine_count}_net]
        [$spine findITerm A] connect $driver_net
        [$spine findITerm Y] connect $net
        foreach leaf $span { [[lindex $leaf 1] findITerm A] connect $net }
        lappend scan_cells $spine
        lappend scan_nets $net
        set driver_net $net
        incr spine_count
    }
}

foreach inst [concat $scan_cells $scan_enable_held] { $inst setDoNotTouch 1 }
foreach net [concat [list $tree_net] $scan_nets] { $net setDoNotTouch 1 }
puts [format "scan_enable: %d SE loads, %d old buffers removed, %d leaf and %d spine buffers, tier middle %.1f um" \
    [llength $scan_loads] $scan_removed $leaf_count $spine_count $tier_middle]
