# The tier, west to east: context store, transfer-ready queue with the tag memory, descriptor store, data buffer.
# Columns pair face to face (MY then R0) around one pin channel, and pairs stand back to back.

# find the macros by master and name
set patterns {
    record     {fakeram_256x128 {^u_burst_check\.g_ctx\W*(\d+)\W*\.u_record\.u_macro$} 4}
    state      {fakeram_256x64  {^u_burst_check\.g_ctx\W*(\d+)\W*\.u_state\.u_macro$} 4}
    descriptor {fakeram_256x64  {^u_walker\.g_desc\W*(\d+)\W*\.u_ram_(lo|hi)\.u_macro$} 8}
    queue      {fakeram_256x128 {^u_xrdy_queue\.u_ram\.u_macro$} 1}
    tag        {fakeram_256x64  {^u_tag_table\.u_ram\.u_macro$} 1}
    data       {fakeram_256x128 {^u_data_buffer\.g_bank\W*(\d+)\W*\.u_ram_(lo|hi)\.u_macro$} 16}
}
set found [dict create]
set strays {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    set matched 0
    dict for {group rule} $patterns {
        lassign $rule want_master pattern
        if {[regexp $pattern $name -> index half]} {
            if {$master ne $want_master} {
                error "macros: $name is a $master, and the $group group takes $want_master"
            }
            set key [string trim "$index $half"]
            if {[dict exists $found $group $key]} {
                error "macros: $name and [plain_name [dict get $found $group $key]] take one place"
            }
            dict set found $group $key $inst
            set matched 1
            break
        }
    }
    if {!$matched} { lappend strays $name }
}
if {[llength $strays]} {
    error "macros: no place for [llength $strays] macros: [lrange $strays 0 4]"
}
dict for {group rule} $patterns {
    set count [expr {[dict exists $found $group] ? [dict size [dict get $found $group]] : 0}]
    if {$count != [lindex $rule 2]} {
        error "macros: $count macros in the $group group, [lindex $rule 2] expected"
    }
}
proc macro {group key} {
    if {![dict exists $::found $group $key]} { error "macros: $group $key is missing" }
    dict get $::found $group $key
}

# columns, west to east; each lists {instance place} with place full, low or high
set columns [list \
    [list [list [macro record 0] full]] \
    [list [list [macro record 1] full]] \
    [list [list [macro state 0] low] [list [macro state 1] high]] \
    [list [list [macro state 2] low] [list [macro state 3] high]] \
    [list [list [macro record 2] full]] \
    [list [list [macro record 3] full]] \
    [list [list [macro queue {}] full]] \
    [list [list [macro tag {}] high]]]
foreach k {0 1 2 3} {
    lappend columns [list [list [macro descriptor "$k lo"] low] [list [macro descriptor "$k hi"] high]]
}
foreach bank {0 1 2 3 4 5 6 7} {
    lappend columns [list [list [macro data "$bank lo"] full]]
    lappend columns [list [list [macro data "$bank hi"] full]]
}

# channel width from the core width
set column_width [expr {[[[macro data {0 lo}] getMaster] getWidth] / double($dbu)}]
set pairs [expr {[llength $columns] / 2}]
set spare [expr {$core_width - [llength $columns] * $column_width}]
set channel [expr {floor($spare / ($pairs + 1) / $site_width) * $site_width}]
if {$channel < $least_channel} {
    error "macros: a channel of $channel um is below $least_channel um; the cell area is too small for the tier"
}
set pitch [expr {2 * $column_width + $channel}]
set tier_west [expr {$core_margin + $core_width - $pairs * $pitch}]
set west_gap [expr {$tier_west - $core_margin}]

# tier in the middle, on the grid of rows and M4 tracks
set tier_bottom [expr {$core_margin + round(($core_height - $tier_height) / 2 / $macro_grid) * $macro_grid}]
set tier_top [expr {$tier_bottom + $tier_height}]

# M4 tracks, which carry the macros' pins
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_track_offset [lindex $m4_tracks 0]
set m4_track_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]

set column 0
foreach entries $columns {
    set pair [expr {$column / 2}]
    if {$column % 2 == 0} {
        set x [expr {$tier_west + $pair * $pitch}]
        set orient MY
    } else {
        set x [expr {$tier_west + $pair * $pitch + $column_width + $channel}]
        set orient R0
    }
    foreach entry $entries {
        lassign $entry inst place
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        set y [expr {$place eq "high" ? $tier_top - $height : $tier_bottom}]

        # The clock pin is at the top of a macro's pin edge. A low macro is flipped upside down, so that its clock
        # pin faces the south band and the leaf of the tree can reach it there. Flipped, its pins fall between the
        # M4 tracks, so it moves down into the tier's halo until they are on them again, and two pitches further.
        # Half a pitch below the macro above it, the two macros' edges broke the M4 spacing rules.
        if {$place eq "low"} {
            $inst setOrient [dict get {MY R180 R0 MX} $orient]
        } else {
            $inst setOrient $orient
        }
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        set pin [[$inst findITerm clk] getBBox]
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set off_track [expr {($centre - $m4_track_offset) % $m4_track_pitch}]
        if {$off_track} {
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu) - $off_track - 2 * $m4_track_pitch}]
        }
        $inst setPlacementStatus FIRM
    }
    incr column
}
puts [format "macros: %d columns, channel %.3f um, west end %.3f um, tier %.2f to %.2f um" \
    [llength $columns] $channel $west_gap $tier_bottom $tier_top]
