# Ledsham-DMAP clock tree: mirror cells to shorten their wires
#
# optimize_mirroring gives the same result in every run only from a database read afresh, so it
# runs in a session of its own after the tree stage (see cts.tcl).

source [file join [file dirname [info script]] common.tcl]

# Read the legalized tree at both corners
read_tree_database $build_dir/7_1_cts.odb
free_test_controls
set_layer_parasitics

# Mirror, check and time the tree
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_clock_trees cts
report_corner_slacks cts

# Save the clock tree
write_db $build_dir/7_cts.odb
puts "Wrote $build_dir/7_cts.odb"
