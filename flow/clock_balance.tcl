# Balancing over the taps of a clock's planned top. A tap's latency is the late arrival of its latest register or SRAM
# clock pin at the slow corner, through the clock gates below it. Every tap that is earlier than the latest by
# more than the aim gets delay cells in front of it, and the measure is repeated. Only the first round rounds up,
# so that later rounds do not push the latest tap on.

proc clock_sinks_below {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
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
    }
    return $sinks
}

proc insert_delay {iterm count} {
    set block [ord::get_db_block]
    lassign [$iterm getAvgXY] ok x y
    for {set index 0} {$index < $count} {incr index} {
        set name clock_delay_[incr ::clock_delay_cells]
        set cell [odb::dbInst_create $block $::clock_delay_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set input_net [$iterm getNet]
        set held [[$iterm getInst] isDoNotTouch]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        [$cell findITerm A] connect $input_net
        [$cell findITerm Y] connect $net
        [$iterm getInst] setDoNotTouch $held
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
    }
}

proc group_latency {sinks} {
    set latest 0.0
    foreach iterm $sinks {
        set pin [sta::db_to_sta_pin $iterm]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} { error "clock_balance: no arrival at [get_full_name $pin]" }
        set latest [expr {max($latest, $arrival)}]
    }
    return $latest
}

set clock_delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set clock_delay_cells 0

proc balance_taps {tap_nets} {
    # taps: root pin and sinks
    set groups [dict create]
    foreach net $tap_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set tap [$iterm getInst] }
        }
        dict set groups [$tap getName] [list [$tap findITerm A] [clock_sinks_below $net]]
    }

    set unit $::clock_delay_guess
    for {set round 1} {$round <= $::clock_balance_rounds} {incr round} {
        estimate_parasitics -placement
        set latency [dict create]
        dict for {name group} $groups {
            dict set latency $name [group_latency [lindex $group 1]]
        }
        set latencies [dict values $latency]
        set latest [tcl::mathfunc::max {*}$latencies]
        set earliest [tcl::mathfunc::min {*}$latencies]
        puts [format "clock_balance: round %d, %d taps, latency %.1f to %.1f ps" $round [dict size $groups] $earliest $latest]
        if {$latest - $earliest <= $::clock_balance_aim} break

        set delayed [dict create]
        set added 0
        dict for {name group} $groups {
            set count [expr {int(($latest - [dict get $latency $name]) / $unit + ($round == 1 ? 0.3 : 0.0))}]
            if {$count < 1} continue
            insert_delay [lindex $group 0] $count
            dict set delayed $name $count
            incr added $count
        }
        if {!$added} break

        # the delay of one cell, from the taps that took cells
        estimate_parasitics -placement
        set gained 0.0
        set cells 0
        dict for {name count} $delayed {
            set gained [expr {$gained + [group_latency [lindex [dict get $groups $name] 1]] - [dict get $latency $name]}]
            incr cells $count
        }
        set unit [expr {max(1.0, $gained / $cells)}]
        puts [format "clock_balance: %d delay cells at %d taps, %.1f ps a cell" $added [dict size $delayed] $unit]
    }
}

balance_taps $tap_nets
balance_taps $register_tap_nets
puts "clock_balance: $clock_delay_cells delay cells in all"
