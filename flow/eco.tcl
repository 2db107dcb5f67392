source flow/settings.tcl

# One corner only: with two loaded, the ports' budgets from the mean clock arrival mix the corners, and the output
# paths read up to 20 ps better than sign-off, which times one corner a session. Hold was repaired at FF before.
read_corner SS
read_db $build_dir/route/$design.odb
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
set ::timing_role slow
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_values
set_dont_use $dont_use_cells

remove_fillers

# A gate whose leaf buffers lie far apart can read over the clock slew limit once routed (49.4 ps at the input of
# ten leaf buffers under a register file gate copy), which the estimates of the tree stage do not show. Such a gate
# takes ICGx8DC, and its nets are routed again before the repair, so that the hold repair after it sees the new
# arrivals. Where the gate's own clock input is already slow, its driver is sized up first, since the larger gate
# loads that net further (run p18: three gate copies on one leaf net reached 71.3 ps at their clock inputs). A
# tree buffer whose net reads over 43.5 ps once routed is sized up too, since the tree stage's leaf buffers come
# out at 43 to 45 ps against the limit of 45 ps (run Y3: two at 45.0 ps), and so can a buffer above the leaves: on
# run p20's layout the BUFx16f of clknet_0_clock_north_tap1_net drove twelve leaf buffers, whose inputs read up
# to 44.7 ps here and 45.55 ps on sign-off's extraction.
set block [ord::get_db_block]
set gate_slew_aim 42.0
set gate_input_aim 35.0
set tree_slew_aim 43.5
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set driver_sizes $cts_buffers

proc pin_slew {iterm} {
    get_property [sta::db_to_sta_pin $iterm] slew_max
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# legalize the changed cells alone and route their nets again
proc place_and_route_changed {changed} {
    global_route -start_incremental
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    detailed_route
}

set strong_gates {}
set sized_drivers {}
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -for_timing -ext_model_file $rcx_rules
    set swaps {}
    set resizes {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set worst 0.0
        foreach iterm [$net getITerms] { set worst [expr {max($worst, [pin_slew $iterm])}] }
        set input [pin_slew [$inst findITerm CLK]]
        set strong [expr {[$inst getMaster] eq $strong_gate}]
        if {$worst <= $gate_slew_aim && !($strong && $input > $gate_slew_aim)} continue
        if {$input > $gate_input_aim} {
            set driver [net_driver [[$inst findITerm CLK] getNet]]
            set size [lsearch $driver_sizes [[$driver getMaster] getName]]
            if {$size >= 0 && $size < [llength $driver_sizes] - 1 && $driver ni $resizes} {
                lappend resizes $driver
                continue
            }
        }
        if {!$strong} { lappend swaps $inst }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || $driver in $resizes} continue
        set size [lsearch $driver_sizes [[$driver getMaster] getName]]
        if {$size < 0 || $size == [llength $driver_sizes] - 1} continue
        set worst 0.0
        foreach iterm [$net getITerms] { set worst [expr {max($worst, [pin_slew $iterm])}] }
        if {$worst > $tree_slew_aim} { lappend resizes $driver }
    }
    if {![llength $swaps] && ![llength $resizes]} break
    foreach driver $resizes {
        set size [lsearch $driver_sizes [[$driver getMaster] getName]]
        $driver setDoNotTouch 0
        $driver swapMaster [[ord::get_db] findMaster [lindex $driver_sizes [expr {$size + 1}]]]
        $driver setDoNotTouch 1
        lappend sized_drivers "[$driver getName] [[$driver getMaster] getName]"
    }
    foreach inst $swaps {
        $inst setDoNotTouch 0
        $inst swapMaster $strong_gate
        $inst setDoNotTouch 1
        lappend strong_gates [$inst getName]
    }
    place_and_route_changed [concat $swaps $resizes]
    puts "eco: round $round, [llength $swaps] clock gates take ICGx8DC, [llength $resizes] clock buffers sized up"
}
puts "eco: [llength $strong_gates] clock gates over [format %.1f $gate_slew_aim] ps at a clock pin take ICGx8DC\
([join $strong_gates {, }]); clock buffers sized up: [join $sized_drivers {, }]"

# Skew. The tree stage balances the taps by their latest sinks, but not the leaves below one tap: on run p19's
# layout it left the clocks of two walker descriptor SRAMs at 374.8 ps and about 500 registers near 394 ps,
# against the latest sink at 455.5 ps (80.6 ps against the limit of 60 ps). A leaf driver (a buffer or gate that
# drives register, latch or SRAM clock pins) whose earliest sink lies more than the aim before the latest sink of
# clk takes delay cells at its clock input: as many as close that gap, while its own latest sink stays 2 ps before
# the latest and the paths that its sinks launch keep 10 ps of setup slack over the delay. The nets between the
# cells lie above the leaves, so they keep to M6 and M7 like the other trunk nets (grt.tcl).
set skew_aim 55.0
set skew_delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set skew_delay_unit 20.0
set skew_delay_cells 0

proc clock_leaf_groups {port} {
    set groups {}
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } else {
                lappend sinks $iterm
            }
        }
        set driver [net_driver $net]
        if {[llength $sinks] && $driver ne "NULL"} { lappend groups [list $driver $sinks] }
    }
    return $groups
}

proc pin_arrival {iterm} {
    set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    if {![string is double -strict $arrival]} { error "eco: no clock arrival at [$iterm getName]" }
    return $arrival
}

# worst setup slack of the paths that the sinks launch
proc launch_slack {sinks} {
    set worst 1e9
    foreach iterm $sinks {
        foreach output [[$iterm getInst] getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set slack [get_property [sta::db_to_sta_pin $output] slack_max]
            if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
        }
    }
    return $worst
}

proc insert_skew_delay {driver count} {
    set block [ord::get_db_block]
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    set touched [list [$input getNet]]
    lassign [$driver getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set name clock_skew_delay_[incr ::skew_delay_cells]
        set cell [odb::dbInst_create $block $::skew_delay_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set input_net [$input getNet]
        set held [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        $input disconnect
        $input connect $net
        $driver setDoNotTouch $held
        [$cell findITerm A] connect $input_net
        [$cell findITerm Y] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
        lappend touched $net
        lappend ::skew_cells $cell
    }
    return $touched
}

set skew_cells {}
set skew_report {}
for {set round 1} {$round <= 2} {incr round} {
    extract_parasitics -for_timing -ext_model_file $rcx_rules
    set groups [clock_leaf_groups clk]
    set latest 0.0
    set spans {}
    foreach group $groups {
        set arrivals [lmap iterm [lindex $group 1] { pin_arrival $iterm }]
        lappend spans [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        set latest [expr {max($latest, [lindex $spans end 1])}]
    }
    set earliest [tcl::mathfunc::min {*}[lmap span $spans { lindex $span 0 }]]
    puts [format "eco: skew round %d, clk sinks %.1f to %.1f ps, %d leaf drivers" $round $earliest $latest [llength $groups]]
    if {$latest - $earliest <= $skew_aim} break

    set touched {}
    set changed {}
    set delayed {}
    foreach group $groups span $spans {
        lassign $group driver sinks
        lassign $span first last
        if {$first >= $latest - $skew_aim} continue
        set need [expr {int(ceil(($latest - $skew_aim - $first) / $skew_delay_unit))}]
        set room [expr {int(floor(($latest - 2.0 - $last) / $skew_delay_unit))}]
        set slack [launch_slack $sinks]
        set slack_room [expr {int(floor(($slack - 10.0) / $skew_delay_unit))}]
        set count [tcl::mathfunc::min $need $room $slack_room]
        if {$count < 1} {
            lappend skew_report [format "%s held (%.1f to %.1f ps, launch slack %.1f ps)" [$driver getName] $first $last $slack]
            continue
        }
        lappend touched {*}[insert_skew_delay $driver $count]
        lappend changed $driver
        lappend delayed [list $driver $count $last]
        lappend skew_report [format "%s %d (%.1f to %.1f ps)" [$driver getName] $count $first $last]
    }
    if {![llength $delayed]} break

    global_route -start_incremental
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set_net_routing -layers M6-M7 [lsort -unique $touched]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $skew_cells} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    detailed_route

    # the delay of one cell, from the drivers that took cells
    extract_parasitics -for_timing -ext_model_file $rcx_rules
    set gained 0.0
    set cells 0
    foreach entry $delayed {
        lassign $entry driver count last
        set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
        set now [tcl::mathfunc::max {*}[lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? 0.0 : [pin_arrival $iterm]} }]]
        set gained [expr {$gained + $now - $last}]
        incr cells $count
    }
    set skew_delay_unit [expr {max(5.0, $gained / $cells)}]
    puts [format "eco: skew round %d, %d delay cells at %d leaf drivers, %.1f ps a cell" $round $cells [llength $delayed] $skew_delay_unit]
}
puts "eco: $skew_delay_cells skew delay cells ([join $skew_report {, }])"

# The last setup, slew and capacitance misses on the routed wires, each round routed again. Sign-off read up to
# 2 ps below the flow's extraction on earlier layouts, so the ECO keeps 10 ps in hand. A round is kept for any
# gain, since a first round that missed by 4 ps was undone whole for too little gain.
repair_routed_timing -extract_args [list -ext_model_file $rcx_rules] -skip_hold -more_rounds -all_gains -setup_margin 10

reroute_loops
filler_placement $filler_cells
global_connect
check_placement -verbose
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $build_dir/eco/drc.rpt
set router_faults [count_router_violations $build_dir/eco/drc.rpt]
set unrouted [unrouted_nets]
puts "eco: wiring faults $wiring_faults, router faults $router_faults, unrouted nets $unrouted"
write_route_summary eco $router_faults $wiring_faults $unrouted

save_stage eco

extract_parasitics -for_timing -ext_model_file $rcx_rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
