# usage: CHECK_DB=<layout> CHECK_CORNER=SS|TT|FF CHECK_MODE=func|shift, run in the layout tool.
# Exits 1 when a clock's skew is over the limit, 2 when it cannot run.
source flow/settings.tcl
set check_name clock_skew
source scripts/checks/clock_network.tcl

set limit_ps 60.0
load_layout

# Skew is the spread of the rising edge's arrival over a clock's sinks, under the late and under the early
# analysis, each with the set-up's derates. The larger spread is judged.
set tag $check_mode.$check_corner
file mkdir $check_dir
set report $check_dir/clock_skew.$tag.rpt
set handle [open $report w]
puts $handle "clock skew, mode $check_mode at $check_corner, parasitics $parasitics, limit $limit_ps ps"
puts $handle "layout $check_db"
set failed 0
foreach port {clk reg_clk} {
    set sinks [dict get [clock_network $port] sinks]
    if {![llength $sinks]} { cannot_run "clock $port reaches no register or SRAM" }

    set spreads {}
    foreach kind {max min} {
        set arrivals {}
        foreach pin $sinks {
            lappend arrivals [list [number_of $pin arrival_${kind}_rise] [get_full_name $pin]]
        }
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] earliest earliest_pin
        lassign [lindex $arrivals end] latest latest_pin
        set spread [expr {$latest - $earliest}]
        lappend spreads $spread
        puts $handle [format "%s %s sinks %d latency %.1f to %.1f ps skew %.1f ps, earliest %s, latest %s" \
            $port [dict get {max late min early} $kind] [llength $sinks] $earliest $latest $spread $earliest_pin $latest_pin]
    }
    set skew [tcl::mathfunc::max {*}$spreads]
    set verdict [expr {$skew > $limit_ps ? "over" : "within"}]
    if {$skew > $limit_ps} { incr failed }
    puts [format "clock_skew %s %s %s: %d sinks, skew %.1f ps, %s %.0f ps" $check_mode $check_corner $port [llength $sinks] $skew $verdict $limit_ps]
}
close $handle
exit [expr {$failed ? 1 : 0}]
