# usage: CHECK_DEF=<layout.def> openroad -exit scripts/checks/placement_legal.tcl
# Stands in for sign-off's legality check, whose check_placement stops on this layout's placement region over the
# cut rows of the tier (vector range error). The region's members are held to its boxes here, then the group is
# emptied and check_placement judges overlaps, rows and sites. Exits 1 on a miss, 2 when it cannot run.
source flow/settings.tcl

set check_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/final/$design.def"}]
if {![file readable $check_def]} {
    puts "placement_legal: cannot run: cannot read $check_def"
    exit 2
}
read_kit_lefs
read_def $check_def
set block [ord::get_db_block]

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
    foreach inst [$group getInsts] { $group removeInst $inst }
}
if {$members == 0} {
    puts "placement_legal: cannot run: the layout has no placement region"
    exit 2
}

set failed [catch {check_placement -verbose} message]
puts "placement_legal: $members region members, $outside outside their region; check_placement [expr {$failed ? "failed: $message" : "clean"}]"
exit [expr {($failed || $outside) ? 1 : 0}]
