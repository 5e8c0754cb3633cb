# Ledsham-DMAP timing after placement

source [file join [file dirname [info script]] common.tcl]

# Read the placed design at the slow corner
read_slow_libraries
read_db $build_dir/6_detail_place.odb
read_constraints $project_dir/constraints/dmap_func.sdc
set_layer_parasitics
set block [ord::get_db_block]
estimate_parasitics -placement

# Sum the figures of the placed design
set cells 0
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
set clock_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match "sg13g2_sdf*" [$master getName]]} {
        incr scan_flops
    }
    if {[string match "sg13g2_*lgcp*" [$master getName]]} {
        incr clock_gates
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Write the report
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set report $report_dir/timing_place.rpt
set summary [format "corner %s, placed, 5%% derates\ncells %d (scan flops %d, clock gates %d), cell area %.0f um2, macro area %.0f um2\ncore %.2f x %.2f um, utilization %.1f%%\nWNS %.3f ns, TNS %.3f ns" \
    $slow_corner $cells $scan_flops $clock_gates $cell_area $macro_area [microns [$core dx]] [microns [$core dy]] $utilization \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
puts $summary
set out [open $report w]
puts $out $summary
close $out
sta::redirect_file_append_begin $report
puts "\nWorst endpoints by clock"
report_checks -path_delay max -group_path_count $report_path_count -format end
puts "\nWorst paths"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
puts "\nEndpoints that miss"
report_check_types -max_delay -violators
sta::redirect_file_end
puts "Wrote $report"
