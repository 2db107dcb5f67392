# usage: CHECK_DB=<layout .odb or .def>, run in the layout tool.
# Exits 1 when the SLVT share is over the limit, 2 when it cannot run.
source flow/settings.tcl

set limit_pct 28.0
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final/$design.odb"}]
if {![file readable $check_db]} {
    puts "slvt_share: cannot run: cannot read $check_db"
    exit 2
}

if {[file extension $check_db] eq ".def"} {
    read_kit_lefs
    read_def $check_db
} else {
    read_db $check_db
}

# Every standard cell with a function counts, clock and hold buffers and tie cells included. Macros and the
# physical cells (taps, fillers, decaps and antenna diodes, which have no threshold choice) do not.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set counts [dict create L 0 SL 0 other 0]
set left_out [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical_types} {
        dict incr left_out [$master getType]
        continue
    }
    if {![regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> threshold]} { set threshold other }
    dict incr counts $threshold
}
set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
if {$cells == 0} {
    puts "slvt_share: cannot run: no standard cells in $check_db"
    exit 2
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]

puts "slvt_share: layout $check_db"
puts [format "slvt_share: %d cells counted, LVT %d, SLVT %d, other %d; left out %s" $cells \
    [dict get $counts L] [dict get $counts SL] [dict get $counts other] \
    [join [lmap {type count} $left_out { string cat $type " " $count }] ", "]]
puts [format "slvt_share: %.2f%% SLVT, %s %.0f%%" $share [expr {$share > $limit_pct ? "over" : "within"}] $limit_pct]
exit [expr {$share > $limit_pct ? 1 : 0}]
