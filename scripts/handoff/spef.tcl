source flow/settings.tcl

read_db $build_dir/final/$design.odb

# The kit's extraction rules hold one model, so this one SPEF serves every corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
file mkdir $build_dir/handoff
write_spef $build_dir/handoff/$design.spef
puts "spef: [llength [[ord::get_db_block] getNets]] nets in the layout, written to $build_dir/handoff/$design.spef"
