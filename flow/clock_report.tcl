# Slew at every pin of the clock networks of clk and reg_clk, worst corner, written one pin a line with the worst
# first. Returns the pin count, the count over the limit and the worst slew.
proc write_clock_slew {file limit_ps} {
    set rows {}
    set seen [dict create]
    set nets [get_nets -of_objects [get_ports {clk reg_clk}]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -of_objects $cell]
            lappend rows [list [get_property $pin slew_max] [get_full_name $pin] [get_property $cell ref_name]]
            if {[get_property $lib_cell is_sequential] || [get_property $lib_cell is_memory] || [get_property $lib_cell is_macro]} {
                if {![get_property $lib_cell is_clock_gate]} continue
            }
            foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
                lappend nets {*}[get_nets -quiet -of_objects $output]
            }
        }
    }
    set rows [lsort -real -decreasing -index 0 $rows]
    set over 0
    foreach row $rows {
        if {[lindex $row 0] > $limit_ps} { incr over }
    }
    set handle [open $file w]
    puts $handle [format "pins %d over %d worst %.1f" [llength $rows] $over [lindex $rows 0 0]]
    foreach row $rows {
        puts $handle [format "%.1f %s %s" {*}$row]
    }
    close $handle
    list [llength $rows] $over [lindex $rows 0 0]
}
