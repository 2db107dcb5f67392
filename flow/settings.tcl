# design and build folders
set design hempstead_wde
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set aged_dir [expr {[info exists ::env(AGED_BUILD)] ? $::env(AGED_BUILD) : "build/aged"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_masters {fakeram_256x128 fakeram_256x64}
set sram_lefs [lmap master $sram_masters { string cat $platform_dir/lef/ $master .lef }]
set sram_libs [lmap master $sram_masters { string cat $aged_dir/ $master .lib }]

proc corner_libs {corner} {
    set dir $::platform_dir/lib/NLDM
    set libs {}
    foreach vt {LVT SLVT} {
        lappend libs \
            $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $libs
}

# cells the layout never adds
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* *DFF*_SL SDF*_SL ICG*_SL}

# floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set target_utilization 0.62
set aspect_ratio 4.0
# outline frozen with the RTL, from 62% starting utilization of the netlist at RTL freeze
set die_width 572.40
set die_height 143.10
set core_margin 2.16
set tier_height 84.0
set macro_grid 2.16
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tier_halo 0.54
set row_min_width 14.0
set least_channel 4.0
set west_fence_density 0.3
set west_fence_least 10.8

# pins
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M4

# power grid
set rail_width 0.018
set mesh_m9_width 0.24
set mesh_m9_pitch 10.8
set mesh_m8_width 0.8
set mesh_m8_pitch 10.8

# scan
set scan_enable_port scan_en

# placement
set place_density 0.55

# Clock tree, in ps: aims below the 60 ps skew and 45 ps slew limits, which must hold at sign-off after routing.
# Routing and the aged derate spread the tree further: an aim of 35 ps gave 68.5 ps at SS late on the routed
# layout, and 25 ps gave 49.8 ps.
set cts_max_skew 25
set cts_max_slew 30
# The tree is built of SLVT buffers. Its latency is derated early and late at every port register, so a shorter
# tree leaves more of the port budgets; the tree's few thousand cells are a small part of the SLVT share. The
# smaller buffers are left out and the tree is asked for buffers at most 40 um apart, because routed trunks of 60
# to 95 um behind BUFx4 and BUFx6f gave up to 62 ps of slew at SS. Where rows lie too far apart the tree builder
# does not keep that distance (CTS-0945).
set cts_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffer_distance 40

# hold repair, in ps
set hold_margin -0.5

# share of the 70 ps slew limit kept in hand by the last repairs, which read sign-off's extraction, in percent
set eco_spef_slew_margin 5

# routing
set rcx_rules $platform_dir/rcx_patterns.rules
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# names as written, whatever separator or escape the netlist gave the hierarchy
proc plain_name {object} {
    string map {\\ "" / .} [$object getName]
}

# the cell libraries go first, so that their units (ps, fF) are the session's
proc read_corner {corner} {
    foreach lib [corner_libs $corner] { read_liberty $lib }
    foreach lib $::sram_libs { read_liberty $lib }
}

# both corners in one session, for the repairs after the tree: SS for setup and FF for hold. The SRAMs have one
# view, which serves both. Derates follow ::timing_role slow, whose early derates are those of every corner.
proc read_corners {} {
    define_corners SS FF
    foreach corner {SS FF} {
        foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
        foreach lib $::sram_libs { read_liberty -corner $corner $lib }
    }
}

proc read_kit_lefs {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::sram_lefs] { read_lef $lef }
}

# the platform's wire values, and M8 and M9 from the extraction rules, which the platform leaves at zero
proc set_wire_values {} {
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

# Nets of the clock network above the leaves: from a clock port through buffers, inverters and clock gates, up to
# the nets that reach a register, latch or SRAM clock pin, which are the leaves and are left out.
proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set trunks {}
    set queue [lmap port {clk reg_clk} { [$block findBTerm $port] getNet }]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set leaf 0
        set next {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[regexp {^(BUF|INV|ICG)} $name]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            } else {
                set leaf 1
            }
        }
        if {!$leaf} { lappend trunks $net }
        lappend queue {*}$next
    }
    return $trunks
}

# Nets whose wires close a loop are routed again without their rule (clock_wide, see grt.tcl): a clock trunk
# under it tapered into a clock gate's pin closed a loop on M1 there (clknet_leaf_13_clk), and routed again with
# the rule it did so again.
proc reroute_loops {} {
    with_output_to_variable wiring { check_wiring -verbose }
    set looped [lsort -unique [lmap {match name} [regexp -all -inline -line {^Loop (\S+) } $wiring] { set name }]]
    if {![llength $looped]} return
    puts "reroute_loops: [llength $looped] nets with a loop routed again: $looped"
    global_route -start_incremental
    foreach name $looped {
        set net [[ord::get_db_block] findNet $name]
        odb::dbWire_destroy [$net getWire]
        $net setNonDefaultRule NULL
    }
    global_route -end_incremental
    detailed_route
}

# signal nets with two pins or more and no wire
proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr count }
    }
    return $count
}

# the markers in the router's report
proc count_router_violations {report} {
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

proc write_route_summary {stage router_faults wiring_faults unrouted} {
    file mkdir $::build_dir/$stage
    set handle [open $::build_dir/$stage/summary.txt w]
    puts $handle "router_violations $router_faults"
    puts $handle "wiring_faults $wiring_faults"
    puts $handle "unrouted_nets $unrouted"
    close $handle
}

proc save_stage {stage} {
    set dir $::build_dir/$stage
    file mkdir $dir
    write_db $dir/$::design.odb
    write_def $dir/$::design.def
}
