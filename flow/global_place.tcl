# Ledsham-DMAP global placement

source [file join [file dirname [info script]] common.tcl]

# Read the grid
read_slow_libraries
read_db $build_dir/4_grid.odb
read_constraints $project_dir/constraints/dmap_func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Route on Metal2 to Metal5 only
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.3

# Place the cells, the monitor stages inside their fences
global_placement -density $place_density -routability_driven -timing_driven -pad_left 1 -pad_right 1

# Stitch the scan chains by location
source $project_dir/flow/stitch.tcl
stitch_scan_chains

# Check that every endpoint is timed
estimate_parasitics -placement
check_constraints
report_worst_slack -max
report_tns

# Save the placement
write_db $build_dir/5_global_place.odb
puts "Wrote $build_dir/5_global_place.odb"
