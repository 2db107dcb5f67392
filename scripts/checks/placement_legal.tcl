# usage: CHECK_DEF=<layout.def> openroad -exit scripts/checks/placement_legal.tcl
# Stands in for sign-off's legality check, which stops on this layout. OpenROAD's check_placement finds a region
# member's row as its height above the core divided by its own height, and looks that index up among the rows that
# exist. The macro tier leaves 316 row positions of this core without a row, so for a member of the register port's
# region in the north band the index runs past the list, and check_placement stops with a vector range error (in
# checkRegionOverlap). Here each empty row position gets a row one site wide at the core's west edge, in the
# database in memory only, and check_placement then judges the whole layout with the region in place: placement,
# rows, site alignment, overlaps, padding and region membership. No instance may touch those added rows, or a cell
# left outside the layout's own rows would be judged as placed in one. Each region member must also lie inside one
# of its region's boxes. Exits 1 on a miss, 2 when it cannot run.
source flow/settings.tcl

proc cannot_run {why} {
    puts "placement_legal: cannot run: $why"
    exit 2
}

set check_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/final/$design.def"}]
if {![file readable $check_def]} {
    cannot_run "cannot read $check_def"
}
read_kit_lefs
if {[catch {read_def $check_def} why]} {
    cannot_run "read_def: $why"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getRows]] == 0} {
    cannot_run "$check_def holds no rows"
}

# region members inside their boxes
set outside 0
set members 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set boxes [$region getBoundaries]
    foreach inst [$group getInsts] {
        incr members
        set box [$inst getBBox]
        set inside 0
        foreach bound $boxes {
            if {[$box xMin] >= [$bound xMin] && [$box xMax] <= [$bound xMax] && [$box yMin] >= [$bound yMin] && [$box yMax] <= [$bound yMax]} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            incr outside
            if {$outside <= 5} { puts "placement_legal: [$inst getName] lies outside its region [$region getName]" }
        }
    }
}
if {$members == 0} {
    cannot_run "the layout has no placement region"
}

# one-site rows at the empty row positions
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_step [$site getHeight]
set site_step [$site getWidth]
set occupied [dict create]
set bottom_orient ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {($row_step == 0) || ([$box yMin] - [$core yMin]) % $row_step != 0} {
        cannot_run "row [$row getName] is off the grid of ${row_step}-unit rows from the core's bottom"
    }
    dict set occupied [$box yMin] 1
    if {[$box yMin] == [$core yMin]} { set bottom_orient [$row getOrient] }
}
if {$bottom_orient eq ""} {
    cannot_run "no row at the core's bottom"
}
set stub_left [$core xMin]
set stub_right [expr {$stub_left + $site_step}]
set stubs {}
for {set k 0} {[$core yMin] + ($k + 1) * $row_step <= [$core yMax]} {incr k} {
    set y [expr {[$core yMin] + $k * $row_step}]
    if {[dict exists $occupied $y]} continue
    set orient [expr {$k % 2 == 0 ? $bottom_orient : ($bottom_orient eq "R0" ? "MX" : "R0")}]
    odb::dbRow_create $block legal_stub_$k $site $stub_left $y $orient HORIZONTAL 1 $site_step
    lappend stubs $y
}
set stub_set [dict create]
foreach y $stubs { dict set stub_set $y 1 }
set on_stubs {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $stub_left || [$box xMin] >= $stub_right} continue
    for {set y [expr {[$box yMin] - ([$box yMin] - [$core yMin]) % $row_step}]} {$y < [$box yMax]} {incr y $row_step} {
        if {[dict exists $stub_set $y]} {
            lappend on_stubs [$inst getName]
            break
        }
    }
}
foreach name [lrange $on_stubs 0 4] {
    puts "placement_legal: $name lies where the layout has no row"
}

set failed [catch {check_placement -verbose} message]
puts [format "placement_legal: %d region members, %d outside their region; %d empty row positions filled in memory, %d instances on them; check_placement %s" \
    $members $outside [llength $stubs] [llength $on_stubs] [expr {$failed ? "failed: $message" : "clean"}]]
exit [expr {($failed || $outside || [llength $on_stubs]) ? 1 : 0}]
