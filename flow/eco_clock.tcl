source flow/settings.tcl

read_corner SS
read_db $build_dir/eco/$design.odb
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
set ::timing_role slow
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_values

# Clock trunks keep to M6 and M7 but for the ways into their pins. Where the detailed router still took one below
# M6 farther than 1 um from its pins (run p15: 0.2 um of M4 and M5 on clock_register_north_tap_net, between two
# via stacks), the net is routed again, first among the nets and without its rule, since under the rule it took
# the same way again.
set block [ord::get_db_block]
set reach [expr {round(1.0 * [$block getDefUnits])}]

proc low_trunks {} {
    set low {}
    set shape [odb::dbShape]
    foreach net [clock_trunk_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] { lappend boxes [$bpin getBBox] }
        }
        set itr [odb::dbWireShapeItr]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer in {M6 M7 M8 M9}} continue
            set near 0
            foreach box $boxes {
                if {[$shape xMin] >= [$box xMin] - $::reach && [$shape xMax] <= [$box xMax] + $::reach &&
                    [$shape yMin] >= [$box yMin] - $::reach && [$shape yMax] <= [$box yMax] + $::reach} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend low $net
                break
            }
        }
        odb::delete_dbWireShapeItr $itr
    }
    return $low
}

# A net routed again can take a new jog below M6, so the check repeats, for up to four rounds, and what is left is
# reported. On p18's database four rounds left the 0.1 um jog of clknet_3_4_0_clock_north_tap4_net in place, and
# the own clock wire check then fails.
set rerouted {}
set low [low_trunks]
for {set round 1} {$round <= 4 && [llength $low]} {incr round} {
    set names [lmap net $low { $net getName }]
    global_route -start_incremental
    foreach net $low {
        odb::dbWire_destroy [$net getWire]
        $net setNonDefaultRule NULL
    }
    global_route -end_incremental
    detailed_route -first_nets $names
    puts "eco: round $round, [llength $low] clock trunks routed again ($names)"
    lappend rerouted {*}$names
    set low [low_trunks]
}
if {![llength $rerouted]} {
    puts "eco: clock trunks on M6 and M7, none routed again"
    exit
}

set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $build_dir/eco/drc.rpt
set router_faults [count_router_violations $build_dir/eco/drc.rpt]
set unrouted [unrouted_nets]
puts "eco: [llength [lsort -unique $rerouted]] clock trunks routed again, [llength $low] still below M6 outside pin access,\
wiring faults $wiring_faults, router faults $router_faults, unrouted nets $unrouted"
write_route_summary eco $router_faults $wiring_faults $unrouted

save_stage eco
