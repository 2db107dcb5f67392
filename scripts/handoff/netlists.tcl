source flow/settings.tcl

read_db $build_dir/final/$design.odb
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# taps and fillers carry no logic
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical_only [$master getName]
        }
    }
}
set physical_count 0
set total_count 0
foreach inst [[ord::get_db_block] getInsts] {
    incr total_count
    if {[[$inst getMaster] getName] in $physical_only} { incr physical_count }
}

write_verilog $handoff_dir/${design}_physical.v
write_verilog -remove_cells $physical_only $handoff_dir/$design.v
puts "netlists: $total_count cells with taps and fillers, [expr {$total_count - $physical_count}] without"
