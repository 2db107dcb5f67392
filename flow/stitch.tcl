source flow/settings.tcl

read_corners
read_db $build_dir/cts/$design.odb
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
set ::timing_role slow
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_values
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]

# the clock port behind a register's clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# Order flops along a serpentine through bands of band_height microns, so that each link of the chain is short.
# Flops on one leaf of the clock tree stay together, leaf by leaf in the order of their centres, so that most links
# share their whole clock path and need no hold cells in shift.
proc serpentine_key {x y band_height} {
    set band [expr {int($y / $band_height)}]
    list $band [expr {$band % 2 ? -$x : $x}]
}

proc serpentine {insts band_height} {
    set leaves [dict create]
    foreach inst $insts {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed_leaves {}
    dict for {leaf members} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        set keyed {}
        foreach inst $members {
            lassign [location $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend keyed [list {*}[serpentine_key $x $y $band_height] $inst]
        }
        set count [llength $members]
        set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
        lassign [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band_height] band along
        lappend keyed_leaves [list $band $along $ordered]
    }
    set result {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed_leaves]] {
        lappend result {*}[lindex $entry 2]
    }
    return $result
}

set dbu [$block getDefUnits]
set chain_count 24
set chain_limit 800
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# scan flops by clock
set register_flops {}
set main_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    switch -- $source {
        reg_clk { lappend register_flops $inst }
        clk { lappend main_flops $inst }
        default { error "stitch: [plain_name $inst] is clocked from '$source', not from clk or reg_clk" }
    }
}
set flop_count [expr {[llength $register_flops] + [llength $main_flops]}]
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$chain_length > $chain_limit} {
    error "stitch: $flop_count flops need chains of $chain_length, over $chain_limit"
}
puts "stitch: [llength $register_flops] reg_clk flops and [llength $main_flops] clk flops, chains of up to $chain_length"

# The clk flops are cut into chains along the die from west to east, so that the first chain starts beside the
# register port fence that holds the reg_clk flops. Each chain is then ordered as a serpentine over its strip.
set by_x [lsort -real -index 0 [lmap inst $main_flops { list [lindex [location $inst] 0] $inst }]]
set main_flops [lmap entry $by_x { lindex $entry 1 }]
set chains {}
set taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set room [expr {$chain == 0 ? $chain_length - [llength $register_flops] : $chain_length}]
    set members [lrange $main_flops $taken [expr {$taken + $room - 1}]]
    incr taken [llength $members]
    lappend chains [serpentine $members 2.16]
}
if {$taken != [llength $main_flops]} {
    error "stitch: [expr {[llength $main_flops] - $taken}] clk flops left over"
}

# A chain must not end on a synchronizer's first stage, whose input is asynchronous in functional operation.
proc first_stage {inst} {
    regexp {_sync\.stage\[0\]} [plain_name $inst]
}

# lock-up latch between the reg_clk flops and the clk flops of chain 0
# It is transparent while reg_clk is low, so the last reg_clk flop's bit is held for half a period and the first
# clk flop takes it whatever the skew between the two trees. It hangs on the leaf of the last reg_clk flop.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set latch [odb::dbInst_create $block $latch_master scan_lockup_latch]
set register_chain [serpentine $register_flops 2.16]
lassign [[lindex $register_chain end] getLocation] latch_x latch_y
$latch setLocation $latch_x $latch_y
$latch setPlacementStatus PLACED
[$latch findITerm CLK] connect [[[lindex $register_chain end] findITerm CLK] getNet]

# the tie and buffers that drove a scan output, once nothing reads them
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
        set next NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
                return
            }
            set input [$inst findITerm A]
            if {$input ne "NULL"} {
                set next [$input getNet]
                $input disconnect
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

proc scan_port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [string map {[ _ ] _} $name]_net]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    if {$chain == 0} {
        set members [concat $register_chain [list $latch] $members]
    }
    if {[first_stage [lindex $members end]]} {
        set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
    }
    set previous [scan_port_net scan_in\[$chain\]]
    foreach inst $members {
        set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]
        [$inst findITerm $pin] connect $previous
        set previous [output_net $inst]
    }

    # the chain's last output drives the scan output port in place of its tie
    set out_port [$block findBTerm scan_out\[$chain\]]
    set old_net [$out_port getNet]
    $out_port disconnect
    remove_dead_drivers $old_net
    $out_port connect $previous
    set flops [expr {[llength $members] - ($chain == 0 ? 1 : 0)}]
    set longest [expr {max($longest, $flops)}]
    puts [format "stitch: chain %2d, %3d flops, first %s, last %s" $chain $flops \
        [plain_name [lindex $members 0]] [plain_name [lindex $members end]]]
}
puts "stitch: $chain_count chains, longest $longest flops"

source flow/scan_enable.tcl

# buffers for the new wires, then legal places for them, the latch and the scan_en tree
estimate_parasitics -placement
repair_design
detailed_placement

# The chain ends' new wires to the scan_out pins reach across the die (chain 0 ends in the register port fence,
# about 550 um from its pin), so setup is repaired before hold as well. After the hold passes a setup repair
# that started 500 ps short was taken back whole for the hold slack that it cost.
estimate_parasitics -placement
repair_timing -setup

# Hold at FF in functional mode, then of the shift paths with scan_en held high, so that every scan flop takes SI
# from its neighbour. The functional clocks are faster than the shift clocks, which does not matter for hold. Ends
# that meet hold get no padding: the flow times FF with the slow corner's ageing on the capture clock, which is
# already more than sign-off takes there.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

# The repairs since placement take the SLVT share from 17% to about 28%, at the 28% that the specification
# allows. Spare slack over 20 ps goes back to LVT cells and smaller sizes while the cells can still move.
repair_timing -recover_power 100 -setup_margin 20

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage stitch
