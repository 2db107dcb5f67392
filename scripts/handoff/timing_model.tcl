# usage: HANDOFF_CORNER is SS, TT or FF; one corner a session, so that no corner's delays leak into another's model
source flow/settings.tcl

set corner $::env(HANDOFF_CORNER)
set ::timing_role [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
set handoff_dir $build_dir/handoff

read_corner $corner
read_db $build_dir/final/$design.odb

# The neighbours' driver is left out of the model, because write_timing_model would count its delay into every
# arc and the top would see hold that is better than the block's.
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
set_wire_values
read_spef $handoff_dir/$design.spef

# every port is registered, so no port path should pass through an SRAM; the count goes into the comment
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *]]
set sram_paths 0
foreach check {max min} {
    incr sram_paths [llength [find_timing_paths -path_delay $check -from [all_inputs] -through $sram_pins -group_path_count 10]]
    incr sram_paths [llength [find_timing_paths -path_delay $check -through $sram_pins -to [all_outputs] -group_path_count 10]]
}

set model $handoff_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# the SRAM caveat in the library's own comment
set handle [open $model]
set text [read $handle]
close $handle
if {![regexp {nom_voltage : ([0-9.]+);} $text -> voltage] || ![regexp {nom_temperature : ([0-9.-]+);} $text -> temperature]} {
    error "timing_model: no nominal voltage or temperature in $model"
}
set through [expr {$sram_paths ? "port paths passed through an SRAM ($sram_paths found)" : "no port path passed through an SRAM"}]
set note "$design at $corner ($voltage V, $temperature C), func mode, from the routed layout with its extracted\
parasitics and the limits of the aged set-up. The writer leaves its derates out of every arc, so the top applies\
them with aged.tcl. The SRAMs have a typical-only timing view, so every figure through an SRAM is an estimate.\
When this model was written, $through."
if {![regsub {\n  comment : "[^"]*";} $text "\n  comment : \"$note\";" text]} {
    error "timing_model: no comment attribute in $model"
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle

# each clock-to-output arc has an early and a late group
set kinds [dict create]
foreach {- kind} [regexp -all -inline {timing_type : (\w+);} $text] { dict incr kinds $kind }
set groups [regexp -all {\n\s*timing\s*\(\s*\)} $text]
puts "timing_model: $corner, $groups timing groups ([join [lmap {kind count} $kinds { string cat $kind " " $count }] {, }]),\
worst setup slack [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
