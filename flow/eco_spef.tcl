# usage: openroad, after the slew pass of the ECO; writes $build_dir/eco/signoff_like.spef. With SPEF_DEF and
# SPEF_OUT set, it extracts that layout into that file instead (the own clock checks).
# Sign-off extracts with OpenROAD's extractor, which keeps a straight wire as one resistor with its coupling at
# one end, and reads long wires up to 1.5 times slower than the router's own extraction. The last slew repair
# reads this extraction so that it sees the slews that sign-off will.
source flow/settings.tcl
set def_file [expr {[info exists ::env(SPEF_DEF)] ? $::env(SPEF_DEF) : "$build_dir/eco/$design.def"}]
set spef_file [expr {[info exists ::env(SPEF_OUT)] ? $::env(SPEF_OUT) : "$build_dir/eco/signoff_like.spef"}]
read_kit_lefs
read_def $def_file

# cut resistances of the platform's wire values, in ohms
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef_file
puts "eco_spef: [llength [[ord::get_db_block] getNets]] nets extracted"
