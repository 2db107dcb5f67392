# usage: sourced by the clock checks after flow/settings.tcl. CHECK_DB names the layout (.odb or .def),
# CHECK_CORNER the corner (SS, TT or FF), CHECK_MODE the mode (func or shift), CHECK_DIR the report folder, and
# CHECK_SPEF, for a routed layout, its parasitics as sign-off's extractor gives them (flow/eco_spef.tcl).
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final/$design.odb"}]
set check_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set check_mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
set check_spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set unannotated [dict create]

proc cannot_run {message} {
    puts "$::check_name: cannot run: $message"
    exit 2
}

# The layout at one corner and mode, clocks propagated, with extracted wires where it is routed. Those come from
# OpenROAD's extractor, as sign-off's do: the layout tool's own extraction read 44.7 ps at the slowest clock pin of
# run p20's layout, where sign-off's extractor reads 45.55 ps.
proc load_layout {} {
    if {$::check_corner ni {SS TT FF}} { cannot_run "corner $::check_corner is not SS, TT or FF" }
    if {$::check_mode ni {func shift}} { cannot_run "mode $::check_mode is not func or shift" }
    foreach file [list $::check_db constraints/$::check_mode.sdc] {
        if {![file readable $file]} { cannot_run "cannot read $file" }
    }

    read_corner $::check_corner
    if {[sta::unit_scale time] != 1e-12} { cannot_run "the libraries' time unit is not 1 ps" }
    if {[file extension $::check_db] eq ".def"} {
        read_kit_lefs
        read_def $::check_db
    } else {
        read_db $::check_db
    }
    set ::timing_role [dict get {SS slow TT typical FF fast} $::check_corner]
    set ::clock_tree_built 1
    read_sdc constraints/$::check_mode.sdc
    set_wire_values

    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        if {$::check_spef eq "" || ![file readable $::check_spef]} {
            cannot_run "the layout is routed, and CHECK_SPEF names no readable extraction of it"
        }
        read_spef $::check_spef
        set ::parasitics "sign-off's extractor ($::check_spef)"

        # drivers that the extraction left without wires, refused later where they drive a clock net
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set listing [sta::redirect_string_end]
        if {![regexp {Found (\d+) unannotated drivers} $listing -> count]} { cannot_run "unparsed annotation report" }
        foreach line [split $listing "\n"] {
            if {[regexp {^ (\S+)$} $line -> pin]} { dict set ::unannotated $pin 1 }
        }
        if {[dict size $::unannotated] != $count} { cannot_run "annotation report lists [dict size $::unannotated] of $count drivers" }
    } else {
        estimate_parasitics -placement
        set ::parasitics "estimated from placement"
    }
}

# Walks the clock network from a port. Buffers, inverters and other combinational cells pass the clock on, and
# so do clock gates, from CLK to GCLK. A register, latch or SRAM pin that is its clock pin is a sink. Returns
# a dict: every pin on the network's nets (loads and drivers), the sinks, and the pins where the clock
# reaches a sequential cell's data pin.
proc clock_network {port} {
    set port_object [get_ports -quiet $port]
    if {$port_object eq ""} { cannot_run "no port $port" }
    set nets [get_nets -quiet -of_objects $port_object]
    if {$nets eq ""} { cannot_run "port $port drives no net" }

    set pins {}
    set sinks {}
    set data_pins {}
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net] {
            lappend pins $pin
            if {[dict exists $::unannotated [get_full_name $pin]]} { cannot_run "clock net [get_full_name $net] has no parasitics" }
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -of_objects $cell]
            if {[get_property $lib_cell is_clock_gate]} {
                foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
                    lappend nets {*}[get_nets -quiet -of_objects $output]
                }
            } elseif {[get_property $lib_cell is_sequential] || [get_property $lib_cell is_memory] || [get_property $lib_cell is_macro]} {
                if {[get_property $pin is_register_clock]} {
                    lappend sinks $pin
                } else {
                    lappend data_pins $pin
                }
            } else {
                foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
                    lappend nets {*}[get_nets -quiet -of_objects $output]
                }
            }
        }
    }
    dict create pins $pins sinks $sinks data_pins $data_pins
}

# a property in ps, refusing anything that is not a number
proc number_of {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
        cannot_run "$property of [get_full_name $pin] reads '$value'"
    }
    return $value
}
