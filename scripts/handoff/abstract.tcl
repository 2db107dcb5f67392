source flow/settings.tcl

read_db $build_dir/final/$design.odb
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# M1 to M7 are closed over the whole die, and M8 keeps its own shapes, because the block uses M8 only for the
# straps over the SRAM tier and the ladders to them, so the top may route M8 over the bands. Every M9 shape is
# a power pin and needs no obstruction.
set closed_lef $handoff_dir/$design.closed.lef
set shapes_lef $handoff_dir/$design.shapes.lef
write_abstract_lef -bloat_occupied_layers $closed_lef
write_abstract_lef $shapes_lef

proc obstructions {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text whole body]} { error "abstract: $path has no OBS section" }
    set layers [dict create]
    set layer ""
    foreach line [split [string range $text {*}$body] "\n"] {
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            dict set layers $layer {}
        } elseif {[regexp {^\s*RECT } $line] && $layer ne ""} {
            dict lappend layers $layer $line
        } else {
            error "abstract: unexpected line in the OBS section of $path: $line"
        }
    }
    list $text $whole $layers
}

lassign [obstructions $closed_lef] text whole closed
lassign [obstructions $shapes_lef] - - shapes
if {![dict exists $shapes M8]} { error "abstract: the block has no M8 shapes" }
dict set closed M8 [dict get $shapes M8]
dict unset closed M9

set body "\n  OBS\n"
dict for {layer rects} $closed {
    append body "    LAYER $layer ;\n" [join $rects "\n"] "\n"
}
append body "  END\n"
set handle [open $handoff_dir/$design.lef w]
puts -nonewline $handle [string replace $text {*}$whole $body]
close $handle
file delete $closed_lef $shapes_lef
puts "abstract: [join [lmap {layer rects} $closed { format "%s %d" $layer [llength $rects] }] {, }] obstruction shapes"
