# usage: CHECK_DEF=<routed DEF>, run in the layout tool; the report goes to CHECK_DIR/clock_wires.rpt.
# Exits 1 when a non-leaf clock net has wire below M6 outside pin access, 2 when it cannot run.
source flow/settings.tcl
set check_name clock_wires
source scripts/checks/clock_network.tcl
set check_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/final/$design.def"}]
if {![file readable $check_def]} { cannot_run "cannot read $check_def" }

# Pin access is the via stack and short wire by which the router reaches a pin. A shape of a non-leaf net
# counts as pin access when every part of it lies within this distance of the net's own pin shapes.
set access_um 1.0
set trunk_layers {M6 M7}

read_corner SS
read_kit_lefs
read_def $check_def
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr {round($access_um * $dbu)}]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend layers [$layer getName] }
}

# Leaf nets drive a register, latch or SRAM clock pin. Every other net of the network is non-leaf.
set nets {}
foreach port {clk reg_clk} {
    set network [clock_network $port]
    if {![llength [dict get $network sinks]]} { cannot_run "clock $port reaches no register or SRAM" }
    set sink_pins [dict create]
    foreach pin [dict get $network sinks] { dict set sink_pins [get_full_name $pin] 1 }
    foreach pin [dict get $network pins] {
        if {[get_property $pin direction] ne "input"} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        set name [$net getName]
        if {![dict exists $nets $name]} { dict set nets $name [list $net $port non-leaf 0] }
        if {[dict exists $sink_pins [get_full_name $pin]]} {
            dict set nets $name [list $net $port leaf [expr {[lindex [dict get $nets $name] 3] + 1}]]
        }
    }
}

# the pin shapes of a net, widened by the pin access distance
proc access_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $::reach}] [expr {[$box yMin] - $::reach}] \
            [expr {[$box xMax] + $::reach}] [expr {[$box yMax] + $::reach}]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend boxes [list [expr {[$box xMin] - $::reach}] [expr {[$box yMin] - $::reach}] \
                [expr {[$box xMax] + $::reach}] [expr {[$box yMax] + $::reach}]]
        }
    }
    return $boxes
}

# whether the widened pin shapes cover a shape over its whole length
proc covered {shape boxes} {
    set horizontal [expr {[$shape xMax] - [$shape xMin] >= [$shape yMax] - [$shape yMin]}]
    if {$horizontal} {
        lassign [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]] low high across_low across_high
    } else {
        lassign [list [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax]] low high across_low across_high
    }
    set spans {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$horizontal} {
            if {$y0 <= $across_low && $across_high <= $y1} { lappend spans [list $x0 $x1] }
        } elseif {$x0 <= $across_low && $across_high <= $x1} {
            lappend spans [list $y0 $y1]
        }
    }
    set reached $low
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span start end
        if {$start > $reached} break
        set reached [expr {max($reached, $end)}]
    }
    expr {$reached >= $high}
}

proc um {value} {
    expr {$value / double($::dbu)}
}

# length of every shape by layer; a via counts on its lower layer
set totals [dict create]
set clock_totals [dict create]
set rows {}
set offenders {}
set unrouted {}
set shape [odb::dbShape]
foreach name [lsort -dictionary [dict keys $nets]] {
    lassign [dict get $nets $name] net port kind sinks
    if {[llength [$net getSWires]]} { cannot_run "clock net $name has special wires, which this check does not measure" }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted $name }
        continue
    }
    set boxes [expr {$kind eq "non-leaf" ? [access_boxes $net] : {}}]
    set lengths [dict create]
    set low_um 0.0
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [[$via getBottomLayer] getName]
            set length 0.0
            set what via
        } else {
            set layer [[$shape getTechLayer] getName]
            set dx [expr {[$shape xMax] - [$shape xMin]}]
            set dy [expr {[$shape yMax] - [$shape yMin]}]
            set length [um [expr {max($dx, $dy) - min($dx, $dy)}]]
            set what wire
        }
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
        set class $kind
        if {$kind eq "non-leaf" && $layer ni $trunk_layers} {
            if {[covered $shape $boxes]} {
                set class access
            } else {
                set low_um [expr {$low_um + $length}]
                lappend offenders [format "%-28s %-4s %-4s %8.3f %9.3f %9.3f %9.3f %9.3f" $name $what $layer $length \
                    [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
            }
        }
        dict set totals $class $layer [expr {([dict exists $totals $class $layer] ? [dict get $totals $class $layer] : 0.0) + $length}]
        dict set clock_totals $port $class $layer \
            [expr {([dict exists $clock_totals $port $class $layer] ? [dict get $clock_totals $port $class $layer] : 0.0) + $length}]
    }
    odb::delete_dbWireShapeItr $itr
    lappend rows [list $name $port $kind $sinks $lengths $low_um]
}
if {![llength $rows]} { cannot_run "no clock net in $check_def has wires" }
if {[llength $unrouted]} { cannot_run "[llength $unrouted] clock nets have no wires: [lrange $unrouted 0 4]" }

# report
file mkdir $check_dir
set report $check_dir/clock_wires.rpt
set handle [open $report w]
set used_layers {}
foreach layer $layers {
    foreach class {leaf non-leaf access} {
        if {[dict exists $totals $class $layer] && $layer ni $used_layers} { lappend used_layers $layer }
    }
}
set leaf_count [llength [lsearch -all -index 2 $rows leaf]]
puts $handle "Clock wire by layer"
puts $handle ""
puts $handle "Layout: $check_def"
puts $handle "Clock nets: [llength $rows] ($leaf_count leaf, [expr {[llength $rows] - $leaf_count}] non-leaf)"
puts $handle "Leaf nets drive a register, latch or SRAM clock pin. Non-leaf nets are the rest of the network, from the"
puts $handle "clock ports through buffers and clock gates. Pin access is non-leaf wire and vias below M6 of which every part lies"
puts $handle "within $access_um um of the net's own pin shapes. Lengths are centre lines in um, and vias count on their lower layer."
puts $handle ""
puts $handle [format "%-6s %10s %12s %16s" layer leaf_um non_leaf_um non_leaf_access_um]
foreach layer $used_layers {
    set values {}
    foreach class {leaf non-leaf access} {
        lappend values [expr {[dict exists $totals $class $layer] ? [dict get $totals $class $layer] : 0.0}]
    }
    puts $handle [format "%-6s %10.1f %12.1f %16.1f" $layer {*}$values]
}

# each clock alone, with the share of its non-leaf wire below M6 that is pin access
puts $handle ""
puts $handle "By clock"
puts $handle [format "%-8s %-6s %10s %12s %16s %13s" clock layer leaf_um non_leaf_um non_leaf_access_um access_share]
foreach port {clk reg_clk} {
    if {![dict exists $clock_totals $port]} continue
    set below 0.0
    set access 0.0
    foreach layer $used_layers {
        set values {}
        foreach class {leaf non-leaf access} {
            lappend values [expr {[dict exists $clock_totals $port $class $layer] ? [dict get $clock_totals $port $class $layer] : 0.0}]
        }
        lassign $values leaf_um non_leaf_um access_um
        set share -
        if {$layer ni $trunk_layers} {
            set below [expr {$below + $non_leaf_um + $access_um}]
            set access [expr {$access + $access_um}]
            if {$non_leaf_um + $access_um > 0} { set share [format %.1f%% [expr {100.0 * $access_um / ($non_leaf_um + $access_um)}]] }
        }
        puts $handle [format "%-8s %-6s %10.1f %12.1f %16.1f %13s" $port $layer {*}$values $share]
    }
    set share [expr {$below > 0 ? [format %.1f%% [expr {100.0 * $access / $below}]] : "-"}]
    puts $handle [format "%-8s non-leaf wire below M6 %.1f um, of which pin access %.1f um (%s)" $port $below $access $share]
}

puts $handle ""
puts $handle "Non-leaf shapes below M6 outside pin access: [llength $offenders]"
if {[llength $offenders]} {
    puts $handle [format "%-28s %-4s %-4s %8s %9s %9s %9s %9s" net kind layer um x0 y0 x1 y1]
    foreach line [lrange $offenders 0 199] { puts $handle $line }
    if {[llength $offenders] > 200} { puts $handle "... [expr {[llength $offenders] - 200}] more" }
}
puts $handle ""
puts $handle "Per net"
puts $handle [format "%-28s %-7s %-8s %5s %s %10s" net clock kind sinks [join [lmap layer $used_layers { format %8s $layer }] " "] below_M6]
foreach row [lsort -index 2 -decreasing $rows] {
    lassign $row name port kind sinks lengths low_um
    set cells [lmap layer $used_layers { format %8.1f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}] }]
    puts $handle [format "%-28s %-7s %-8s %5d %s %10.1f" $name $port $kind $sinks [join $cells " "] $low_um]
}
close $handle

puts "clock_wires: [llength $rows] clock nets ($leaf_count leaf), [llength $offenders] non-leaf shapes below M6 outside pin access; report $report"
exit [expr {[llength $offenders] ? 1 : 0}]
