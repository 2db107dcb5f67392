# usage: the stage in REPORT_STAGE and the corner (SS or FF) in REPORT_CORNER
source flow/settings.tcl

set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
set ::timing_role [dict get {SS slow TT typical FF fast} $corner]
set check [dict get {SS max TT max FF min} $corner]

set ::clock_tree_built [expr {$stage ni {place stitch}}]
read_corner $corner
read_db $build_dir/$stage/$design.odb
read_sdc constraints/func.sdc
set_wire_values
if {$stage in {route final}} {
    extract_parasitics -for_timing -ext_model_file $rcx_rules
} else {
    estimate_parasitics -placement
}

set report_file $build_dir/$stage/timing_$corner.rpt
set handle [open $report_file w]
set kind [dict get {max setup min hold} $check]
puts $handle [format "%s %s at %s, aged set-up, clocks %s" $stage $kind $corner \
    [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated" : "ideal"}]]
puts $handle [format "wns_ps %.1f" [expr {min(0, [worst_slack -$check])}]]
puts $handle [format "tns_ps %.1f" [total_negative_slack -$check]]
puts $handle [format "worst_slack_ps %.1f" [worst_slack -$check]]

# start, end, slack and logic depth (cells between the two registers or ports) of the worst paths, one per endpoint
puts $handle ""
puts $handle [format "%-9s %5s  %-60s %s" slack_ps depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay $check -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set ends [list [get_property $path_end startpoint] [get_property $path_end endpoint]]
    set ends [lmap pin $ends { expr {[get_property $pin is_port] ? "" : [get_full_name [get_property $pin instance]]} }]
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [get_full_name [get_property $pin instance]]
        if {$inst ni $ends} { dict set cells $inst 1 }
    }
    puts $handle [format "%-9.1f %5d  %-60s %s" [get_property $path_end slack] [dict size $cells] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
puts $handle ""
close $handle

report_checks -path_delay $check -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} >> $report_file
report_check_types -max_slew -max_capacitance -violators >> $report_file
puts "timing: [exec head -4 $report_file]"
