source flow/settings.tcl

read_db $build_dir/eco/$design.odb
save_stage final

# the netlist of the final layout, without the cells that carry no logic
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/final/$design.v
