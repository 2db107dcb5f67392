# usage: openroad, after the slew pass of the ECO; writes $build_dir/eco/signoff_like.spef
# Sign-off extracts with OpenROAD's extractor, which keeps a straight wire as one resistor with its coupling at
# one end, and reads long wires up to 1.5 times slower than the router's own extraction. The last slew repair
# reads this extraction so that it sees the slews that sign-off will.
source flow/settings.tcl
read_kit_lefs
read_def $build_dir/eco/$design.def

# cut resistances of the platform's wire values, in ohms
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco/signoff_like.spef
puts "eco_spef: [llength [[ord::get_db_block] getNets]] nets extracted"
