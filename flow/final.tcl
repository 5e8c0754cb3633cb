# Ledsham-DMAP final database and views

source [file join [file dirname [info script]] common.tcl]

# Read the routed design after the timing ECO and the last antenna repair
read_tree_database $build_dir/9_6_antenna.odb
set block [ord::get_db_block]
set final_dir $build_dir/final
file mkdir $final_dir

# Check placement and supplies
global_connect
check_placement -verbose
set floating [count_floating_supplies]
if {$floating} {
    error "$floating floating supply pins"
}

# Write the database and its views
# They are written ahead of extraction, which drops the router's patches from the database.
write_db $final_dir/6_final.odb
write_def $final_dir/6_final.def
write_verilog $final_dir/6_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $final_dir/6_final_pg.v
puts "Wrote $final_dir/6_final.odb"

# Extract parasitics and read them at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/6_final.spef
read_corner_parasitics $final_dir/6_final.spef

# Report the extracted timing and clocks
report_clock_trees final
report_corner_slacks final
