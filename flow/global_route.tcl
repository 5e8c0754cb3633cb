# Ledsham-DMAP global routing

source [file join [file dirname [info script]] common.tcl]

# Read the clock tree at both corners
read_tree_database $build_dir/7_cts.odb
free_test_controls
set_layer_parasitics
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Protect the macros' pins with antenna diodes, before any wire is drawn
protect_macro_pins
join_fences
global_connect
detailed_placement
check_placement -verbose

# Hold Metal2 and Metal3 back for pin access
# With 0.65 on Metal2 and 0.5 on Metal3, 27 edges overflowed by one track at the corners of the
# macro row of the LLR buffer and codebook1, through which every net between the scorer and the
# slot band passes.
set layer_adjustments {Metal2 0.55 Metal3 0.4 Metal4 0.15 Metal5 0.15}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route, and stop on overflow
# The failed database is kept so that the congestion map can be read against the placement.
set congestion_report $report_dir/congestion_grt.rpt
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
    write_db $build_dir/8_global_route_overflow.odb
    error "global routing left overflow, see $congestion_report: $message"
}
estimate_parasitics -global_routing
report_corner_slacks grt_routed

# Repair slew, capacitance and fanout on the routed parasitics
repair_design -max_wire_length $max_wire_length -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
join_fences
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_grt_design.rpt

# Repair setup, then hold, at both corners
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -skip_buffering
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -repair_tns $repair_tns_percent
join_fences
global_route -start_incremental
pull_macro_input_drivers
protect_macro_pins
join_fences
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_grt_timing.rpt

# Repair antennas with diodes
repair_antennas $antenna_cell -iterations $antenna_iterations
check_placement -verbose
check_antennas -report_file $report_dir/antennas_grt.rpt

# Report the routed timing and clocks
estimate_parasitics -global_routing
report_clock_trees grt
report_corner_slacks grt

# Check the supplies of the new cells
global_connect
set floating [count_floating_supplies]
if {$floating} {
    error "$floating floating supply pins"
}

# Save the global routing
write_db $build_dir/8_global_route.odb
puts "Wrote $build_dir/8_global_route.odb"
