# Routed parasitics

source flow/setup.tcl
set name $::env(EXTRACT_DB)
read_db $build_dir/$name.odb

# Extract and write the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$name.spef
puts "extract: wrote $build_dir/$name.spef"
