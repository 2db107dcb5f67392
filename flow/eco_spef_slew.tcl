source flow/settings.tcl

# Slew at SS on the extraction that sign-off makes, with a share of the limit in hand. Signal nets across the
# macro tier that miss it are routed again on M6 and M7 under the rule clock_wide (the layers' own width, see
# grt.tcl), since no row in the tier takes a buffer. Other nets are repaired by sizing and buffers, and the changed
# nets routed again.
read_corner SS
read_db $build_dir/eco/$design.odb
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
set ::timing_role slow
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_values
set_dont_use $dont_use_cells
read_spef $build_dir/eco/signoff_like.spef
set slew_aim [expr {70.0 * (100 - $eco_spef_slew_margin) / 100}]

# Each round routes the repaired nets again, and in crowded places the new routes can detour, so rounds go on
# until one finds no pin over the aim.
set pins_over 0
set nets_over {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin slew_max] > $slew_aim} {
        incr pins_over
        lappend nets_over [get_full_name [get_nets -of_objects $pin]]
    }
}
set nets_over [lsort -unique $nets_over]

# A net that the last round left over the aim was not mended by the repair: on run p21's layout the load of
# net478728, 11 um from its BUFx3, read 77.9 ps through four rounds, since its route detours over 88 um of wire.
# Its buffer or inverter driver is sized up two steps and the net routed again. The list of the last round is
# written here, and the Makefile removes it before the first round.
set over_file $build_dir/eco/slew_over.txt
set last_over {}
if {[file exists $over_file]} {
    set handle [open $over_file]
    set last_over [split [string trim [read $handle]] "\n"]
    close $handle
}
set handle [open $over_file w]
puts $handle [join $nets_over "\n"]
close $handle
set driver_ladders {
    BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    INV {INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
set stuck_nets {}
set stuck_sized {}
foreach name $nets_over {
    if {$name ni $last_over} continue
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lappend stuck_nets $net
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [$driver isDoNotTouch]} continue
    if {![regexp {^((BUF|INV)x[0-9]+f?)(_ASAP7_75t_.*)$} [[$driver getMaster] getName] -> size kind suffix]} continue
    set ladder [dict get $driver_ladders $kind]
    set index [lsearch $ladder $size]
    if {$index < 0} continue
    set master [[ord::get_db] findMaster [lindex $ladder [expr {min($index + 2, [llength $ladder] - 1)}]]$suffix]
    if {$master eq "NULL" || $master eq [$driver getMaster]} continue
    $driver swapMaster $master
    lappend stuck_sized "[$driver getName] [$master getName]"
}

# Clock pins against the SDC's limit on clock paths. The repair below leaves clock nets alone, and the ECO's clock
# sizing reads the flow's extraction, which read the inputs of clknet_0_clock_north_tap1_net's leaf buffers at
# 44.7 ps on run p20's layout where this extraction reads 45.55 ps. A tree buffer whose net has a pin over the
# aim is sized up, one size a round; a net whose driver is no tree buffer or already the largest is reported.
# The SDC's limit on clock paths (aged set-up) is 45 ps; 1 ps of it is kept in hand.
set clock_slew_aim 44.0
set clock_resizes {}
set clock_held {}
set clock_pins_over 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set over 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        if {[get_property [sta::db_to_sta_pin $iterm] slew_max] > $clock_slew_aim} { incr over }
    }
    if {!$over} continue
    set size [expr {$driver eq "NULL" ? -1 : [lsearch $cts_buffers [[$driver getMaster] getName]]}]
    if {$size < 0 || $size == [llength $cts_buffers] - 1} {
        lappend clock_held [$net getName]
        continue
    }
    incr clock_pins_over $over
    lappend clock_resizes $driver
}
if {[llength $clock_held]} {
    puts "eco: clock nets with a pin over [format %.1f $clock_slew_aim] ps whose driver cannot be sized up: [join $clock_held {, }]"
}
incr pins_over $clock_pins_over
if {!$pins_over} {
    puts "eco: slew at SS on sign-off's extraction to [format %.1f $slew_aim] ps and clock pins to\
[format %.1f $clock_slew_aim] ps, 0 pins over, nothing repaired"
    exit
}

set tier_low 1e9
set tier_high -1e9
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set tier_low [expr {min($tier_low, [$box yMin])}]
    set tier_high [expr {max($tier_high, [$box yMax])}]
}
set wide_crossings {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getNonDefaultRule] ne "NULL"} continue
    set below 0
    set above 0
    set pins {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$y < $tier_low} { set below 1 }
        if {$y > $tier_high} { set above 1 }
        if {[$iterm isInputSignal]} { lappend pins [$iterm getName] }
    }
    if {!$below || !$above || ![llength $pins]} continue
    set worst [tcl::mathfunc::max 0 {*}[lmap pin [get_pins -quiet $pins] { get_property $pin slew_max }]]
    if {$worst > $slew_aim} { lappend wide_crossings $net }
}

set sized_clock_drivers {}
foreach driver $clock_resizes {
    set size [lsearch $cts_buffers [[$driver getMaster] getName]]
    $driver setDoNotTouch 0
    $driver swapMaster [[ord::get_db] findMaster [lindex $cts_buffers [expr {$size + 1}]]]
    $driver setDoNotTouch 1
    lappend sized_clock_drivers "[$driver getName] [[$driver getMaster] getName]"
}

remove_fillers
global_route -start_incremental
foreach net $wide_crossings {
    assign_ndr -ndr clock_wide -net [$net getName]
    odb::dbWire_destroy [$net getWire]
}
foreach net $stuck_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach driver $clock_resizes {
    foreach iterm [$driver getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
if {[llength $wide_crossings]} { set_net_routing -layers M6-M7 $wide_crossings }
repair_design -slew_margin $eco_spef_slew_margin
detailed_placement
global_route -end_incremental
detailed_route

# A slew repair can lengthen a path that had slack: on a layout with skew delay cells (run Y7 of p19's record)
# three rounds buffered one register block net into a chain of eleven BUFx2, and a reset path went from +127 ps to
# -21.8 ps, which no later step repaired. Setup is therefore repaired again once the slew repair is routed.
extract_parasitics -for_timing -ext_model_file $rcx_rules
set setup_slack [worst_slack -max]
if {$setup_slack < 5.0} {
    repair_routed_timing -extract_args [list -ext_model_file $rcx_rules] -skip_hold -skip_design -all_gains -setup_margin 10
    extract_parasitics -for_timing -ext_model_file $rcx_rules
}
puts [format "eco: setup after the slew repair %.1f ps, %.1f ps after its own repair" $setup_slack [worst_slack -max]]

reroute_loops
filler_placement $filler_cells
global_connect
check_placement -verbose
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $build_dir/eco/drc.rpt
set router_faults [count_router_violations $build_dir/eco/drc.rpt]
set unrouted [unrouted_nets]
puts "eco: slew at SS on sign-off's extraction to [format %.1f $slew_aim] ps and clock pins to [format %.1f $clock_slew_aim] ps,\
$pins_over pins over ($clock_pins_over clock pins, drivers sized up: [join $sized_clock_drivers {, }]), [llength $wide_crossings] crossings on M6 and M7,\
[llength $stuck_nets] nets left over by the last round routed again (drivers sized up: [join $stuck_sized {, }]),\
wiring faults $wiring_faults, router faults $router_faults, unrouted nets $unrouted"
write_route_summary eco $router_faults $wiring_faults $unrouted

save_stage eco

extract_parasitics -for_timing -ext_model_file $rcx_rules
report_worst_slack -max
