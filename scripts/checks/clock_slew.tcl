# usage: CHECK_DB=<layout> CHECK_CORNER=SS|TT|FF CHECK_MODE=func|shift, run in the layout tool.
# Exits 1 when a clock pin is over the limit, 2 when it cannot run.
source flow/settings.tcl
set check_name clock_slew
source scripts/checks/clock_network.tcl

set limit_ps 45.0
load_layout

# every pin of both clock networks
set pins {}
set data_pins {}
foreach port {clk reg_clk} {
    set network [clock_network $port]
    if {![llength [dict get $network sinks]]} { cannot_run "clock $port reaches no register or SRAM" }
    lappend pins {*}[dict get $network pins]
    lappend data_pins {*}[dict get $network data_pins]
}
if {[llength $pins] < 2} { cannot_run "no clock pins found" }

set rows {}
foreach pin $pins {
    set slew [number_of $pin slew_max]
    set cell [get_cells -of_objects $pin]
    lappend rows [list $slew [get_full_name $pin] [get_property $cell ref_name]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
    if {[lindex $row 0] > $limit_ps} { incr over }
}
lassign [lindex $rows 0] worst worst_pin worst_cell

# report
set tag $check_mode.$check_corner
file mkdir $check_dir
set report $check_dir/clock_slew.$tag.rpt
set handle [open $report w]
puts $handle "clock slew, mode $check_mode at $check_corner, parasitics $parasitics, limit $limit_ps ps"
puts $handle "layout $check_db"
puts $handle "pins [llength $rows]"
puts $handle "over_limit $over"
puts $handle "clock_at_data_pins [llength $data_pins] [lrange [lmap pin $data_pins { get_full_name $pin }] 0 9]"
puts $handle [format "worst_ps %.1f %s (%s)" $worst $worst_pin $worst_cell]
puts $handle ""
puts $handle [format "%-9s %-28s %s" slew_ps cell pin]
set shown 0
foreach row $rows {
    lassign $row slew name cell
    if {$slew <= $limit_ps && [incr shown] > 20} break
    puts $handle [format "%-9.1f %-28s %s" $slew $cell $name]
}
close $handle

puts [format "clock_slew %s %s: %d pins, worst %.1f ps at %s, %d over %.0f ps" $check_mode $check_corner [llength $rows] $worst $worst_pin $over $limit_ps]
exit [expr {$over ? 1 : 0}]
