# Clock gates are cloned so that each copy clocks the registers of one part of a tap of the clock plan: one band
# (north or south of the macro tier) and one stretch of it, clock_gate_pitch wide. A gate placed at the centre of sinks in
# both bands lies in the tier, and its subtree then crosses the tier and runs along the band on long nets. Every
# copy takes the gate's own enable and test enable, so the registers' clock functions stay as synthesized.

proc clock_gate_part {x y} {
    set band [expr {$y > $::tier_middle ? "north" : "south"}]
    set stretch [expr {min($::clock_gate_stretches - 1, max(0, int(($x - $::core_left) / $::clock_gate_pitch)))}]
    list $band $stretch
}

proc place_at_centre {inst iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set tier_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set clock_gate_pitch [expr {[$core dx] / double($dbu) / $clock_gate_stretches}]

# Gates that clock further gates come last, so that they group their child gates' copies by place.
set leaf_gates {}
set parent_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set parent 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set parent 1 }
    }
    if {$parent} { lappend parent_gates $inst } else { lappend leaf_gates $inst }
}
set gates [concat $leaf_gates $parent_gates]

set cloned_gates 0
set clones 0
foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]

    # loads by part of a tap
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        dict lappend groups [clock_gate_part [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $iterm
    }

    # A small group joins the nearest large one in its band and the next part, since a subtree over three parts or
    # across the tier is what the copies are for. Otherwise it keeps a copy of its own.
    set large {}
    dict for {tap members} $groups {
        if {[llength $members] >= $clock_gate_least_group} { lappend large $tap }
    }
    foreach tap [dict keys $groups] {
        if {$tap in $large} continue
        lassign $tap band part
        set best ""
        foreach candidate $large {
            lassign $candidate candidate_band candidate_part
            if {$candidate_band ne $band || abs($candidate_part - $part) != 1} continue
            if {$best eq "" || [llength [dict get $groups $candidate]] > [llength [dict get $groups $best]]} {
                set best $candidate
            }
        }
        if {$best eq ""} continue
        dict set groups $best [concat [dict get $groups $best] [dict get $groups $tap]]
        dict unset groups $tap
    }

    # a group larger than clock_gate_most_loads is cut into equal parts from west to east
    foreach tap [dict keys $groups] {
        set members [dict get $groups $tap]
        set parts [expr {int(ceil([llength $members] / double($clock_gate_most_loads)))}]
        if {$parts < 2} continue
        set ordered [lmap entry [lsort -real -index 0 [lmap iterm $members { list [lindex [$iterm getAvgXY] 1] $iterm }]] { lindex $entry 1 }]
        set size [expr {int(ceil([llength $ordered] / double($parts)))}]
        dict unset groups $tap
        for {set part 0} {$part < $parts} {incr part} {
            dict set groups [list {*}$tap $part] [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        }
    }
    if {[dict size $groups] < 2} continue

    # the gate keeps its largest group, and each other group gets a copy; each stands at its loads' centre
    set sized [lmap tap [dict keys $groups] { list [llength [dict get $groups $tap]] $tap }]
    set taps [lmap entry [lsort -integer -decreasing -index 0 $sized] { lindex $entry 1 }]
    set region_group [$gate getGroup]
    place_at_centre $gate [dict get $groups [lindex $taps 0]]
    foreach tap [lrange $taps 1 end] {
        set suffix [join $tap _]
        set members [dict get $groups $tap]
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$suffix"]
        set clone_net [odb::dbNet_create $block "[$net getName]_$suffix"]
        $clone_net setSigType CLOCK
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $clone_net
        place_at_centre $clone $members
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $clone_net
        }
        if {$region_group ne "NULL"} { $region_group addInst $clone }
        incr clones
    }
    incr cloned_gates
}
puts "clock_gates: $cloned_gates of [llength $gates] gates cloned, $clones copies, stretches of $clock_gate_pitch um"



# The cell that drives each gate's enable keeps its form, so that every copy's enable stays that cell's output
# behind buffers, which the equivalence proof's join of the copies can follow.
set held_enables 0
foreach gate $gates {
    foreach iterm [[[$gate findITerm ENA] getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] isSequential]} continue
        $driver setDoNotTouch 1
        incr held_enables
    }
}
puts "clock_gates: $held_enables enable drivers held"
