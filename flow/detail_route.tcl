# Ledsham-DMAP detailed routing

source [file join [file dirname [info script]] common.tcl]

# Read the global routing
read_tree_database $build_dir/8_global_route.odb
set_layer_parasitics
set block [ord::get_db_block]

# Fill the rows before routing
# Only plain fill cells are used: the kit's decap cells break M1.b beside some cells.
filler_placement $fill_cells
check_placement -verbose
global_connect

# Route on the signal layers, Metal1 for pin access only
set route_args [list -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Repair antennas that the detailed wires left, and route the diodes
# The fill is taken out around each repair, so that the diodes find room beside their gates.
set antenna_rounds 0
while {[check_antennas -report_file $report_dir/antennas_route.rpt] && $antenna_rounds < 2} {
    remove_fillers
    repair_antennas $antenna_cell
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_args
    incr antenna_rounds
}

# Count what the router left
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type} [read [open $report_dir/route_drc.rpt]]]]
}
puts "Router violations: $violations"

# Save the routing
write_db $build_dir/9_detail_route.odb
puts "Wrote $build_dir/9_detail_route.odb"
