# Ledsham-DMAP scan replacement

source [file join [file dirname [info script]] common.tcl]

# Read the floorplan
read_slow_libraries
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# Swap every flop for its scan twin
# This runs before the power grid is built, because scan_replace crashes on a design that has one.
# The chains are stitched after placement, one clock domain each.
set_dft_config -max_chains $scan_chains -max_length $scan_max_length -clock_mixing no_mix
report_dft_config
scan_replace

# Count the flops that are still plain
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    if {[string match "sg13g2_sdf*" [$master getName]]} {
        incr scan_flops
    } elseif {[string match "sg13g2_df*" [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}
puts "Scan flops: $scan_flops, plain flops: [llength $plain_flops]"
foreach name [lrange $plain_flops 0 19] {
    puts "ERROR: $name is not a scan flop"
}
if {[llength $plain_flops]} {
    error "[llength $plain_flops] flops have no scan twin"
}

# Record the starting utilization, with scan flops and before any repair
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set utilization [expr {($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]
odb::dbDoubleProperty_create $block starting_utilization $utilization
puts [format "Starting utilization %.1f%%: cells %.0f um2, macros %.0f um2" [expr {100 * $utilization}] $cell_area $macro_area]

# Save the scan netlist
write_db $build_dir/3_scan.odb
puts "Wrote $build_dir/3_scan.odb"
