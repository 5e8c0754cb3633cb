# Gray bus and handshake crossings

source [file join [file dirname [file normalize [info script]]] layout_corner.tcl]
set check "GRAY BUS REPORT"
set delay_limit [setting GRAY_DELAY_LIMIT 5.0]
set skew_limit [setting GRAY_SKEW_LIMIT 1.0]
load_layout $check

# List the expected crossings and their widths
# Synchronized buses are named after the synchronizer, held buses after their launching register.
set expected [dict create]
foreach lane {0 1 2 3} {
    dict set expected u_lane_buffer$lane.u_write_sync 5
    dict set expected u_lane_buffer$lane.u_read_sync 5
    dict set expected u_lane_buffer$lane.u_drop_sync 4
    dict set expected u_lane_buffer$lane.u_flush_sync 1
}
dict set expected u_core_reset 1
dict set expected u_reg_port.u_req_sync 1
dict set expected u_reg_port.u_ack_sync 1
dict set expected u_reg_port.u_reg_reset_sync 1
dict set expected u_reg_port.held_we_q 1
dict set expected u_reg_port.held_addr_q 8
dict set expected u_reg_port.held_wdata_q 16
dict set expected u_control_regs.core_rdata 16

# Split a register name into its bus and bit
proc bus_and_bit {name} {
    regsub {\$.*$} $name {} name
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    return [list $name $bit]
}

# Measure the paths into one endpoint
# The delay counts from the launching clock pin, or from the port, to the endpoint, so clock
# latency is left out as the constraints' -ignore_clock_latency does. Paths launched by the
# endpoint's own clock are no crossing and are skipped. Every figure is taken from the path
# ends before any other timing query, which frees them.
proc crossing_paths {ends capture_clocks} {
    set taken {}
    foreach end $ends {
        set start_clock [get_property $end startpoint_clock]
        set launch_clock [expr {$start_clock in {"" NULL} ? "port" : [get_name $start_clock]}]
        set points [get_property $end points]
        lappend taken [list [get_property $end startpoint] $launch_clock [get_property [lindex $points 0] arrival] \
            [get_property [lindex $points end] arrival] [$end is_path_delay] [get_full_name [get_property $end endpoint]]]
    }
    set found {}
    foreach path $taken {
        lassign $path start launch_clock start_arrival arrival bounded endpoint
        if {$launch_clock in $capture_clocks} {
            continue
        }
        if {[get_property $start is_port]} {
            set launch $start_arrival
            set launch_name [get_full_name $start]
        } else {
            set start_cell [get_cells -of_objects $start]
            set clock_pin [register_clock_pin $start_cell]
            if {$clock_pin eq ""} {
                continue
            }
            set launch [get_property $clock_pin arrival_max_rise]
            set launch_name [get_full_name $start_cell]
        }
        lappend found [list [expr {$arrival - $launch}] $launch_name $launch_clock $bounded $endpoint]
    }
    return $found
}

# Keep the longest crossing path of one bit
proc record_bit {bus bit capture_clock paths} {
    global buses
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [lindex $path 0] > [lindex $worst 0]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        return 0
    }
    lassign $worst delay launch_name launch_clock bounded endpoint
    if {!$bounded} {
        puts "WARNING: $endpoint from $launch_name is not bounded by a maximum delay in the constraints"
    }
    dict set buses $bus bits $bit [list $delay $launch_name $endpoint]
    dict set buses $bus from $launch_clock
    dict set buses $bus to $capture_clock
    return 1
}

# Find the synchronizer first stages and the paths into them
set buses [dict create]
set first_stage_pins {}
set same_clock 0
set tied 0
set unbounded 0
foreach cell [get_cells *stage1_q*] {
    set clock_pin [register_clock_pin $cell]
    set data_pin [cell_pin $cell D]
    if {$clock_pin eq "" || $data_pin eq ""} {
        continue
    }
    set name [get_full_name $cell]
    set capture_clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
    if {[llength $capture_clocks] != 1} {
        give_up $check "$name is clocked by [llength $capture_clocks] clocks"
    }
    set ends [find_timing_paths -to $data_pin -path_delay max -group_path_count 8 -endpoint_path_count 8 -unique_paths_to_endpoint]
    if {[llength $ends] == 0} {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $data_pin] -filter "direction == output"]
        set driver_cells [lmap pin $drivers {get_property [get_cells -of_objects $pin] ref_name}]
        if {[llength $driver_cells] == 1 && [string match "sg13g2_tie*" [lindex $driver_cells 0]]} {
            incr tied
            continue
        }
        puts "FAIL  $name has no constrained path into D"
        incr unbounded
        continue
    }
    set paths [crossing_paths $ends $capture_clocks]
    if {[llength $paths] == 0} {
        incr same_clock
        continue
    }
    lappend first_stage_pins [get_full_name $data_pin]
    regexp {^(.*)\.stage1_q(.*)$} $name -> bus rest
    set bit [lindex [bus_and_bit "stage1_q$rest"] 1]
    record_bit $bus $bit [lindex $capture_clocks 0] $paths
}
puts "First stages: [llength $first_stage_pins] on crossings, $same_clock inside one clock, $tied with a constant input, $unbounded without a path"

# Find the held fields of the register port
# Besides the request and acknowledge levels, reg_clk and core_clk meet only where the
# address, write data and read data are held across the handshake.
foreach {from to} {reg_clk core_clk core_clk reg_clk} {
    if {[llength [get_clocks -quiet $from]] == 0 || [llength [get_clocks -quiet $to]] == 0} {
        give_up $check "clock $from or $to is missing"
    }
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 2000 -endpoint_path_count 4 -unique_paths_to_endpoint]
    set by_start [dict create]
    foreach path [crossing_paths $ends [list $to]] {
        if {[lindex $path 4] ni $first_stage_pins} {
            dict lappend by_start [lindex $path 1] $path
        }
    }
    dict for {start paths} $by_start {
        lassign [bus_and_bit $start] bus bit
        record_bit $bus $bit $to $paths
    }
    puts "Held fields from $from to $to: [dict size $by_start] launching registers"
}

# Report each bit
puts "\nCrossing bits at the $corner corner, data delay from the launching clock pin (ns)"
puts [format "%-32s %4s %8s  %s" bus bit delay "launched by, captured at"]
foreach bus [lsort [dict keys $buses]] {
    set bits [dict get $buses $bus bits]
    foreach bit [lsort -integer [dict keys $bits]] {
        lassign [dict get $bits $bit] delay launch_name endpoint
        puts [format "%-32s %4d %8.3f  %s -> %s" $bus $bit $delay $launch_name $endpoint]
    }
}

# Judge each bus
set failed $unbounded
set worst_delay {-1e9 ""}
set worst_skew {-1e9 ""}
set table [format "%-32s %-10s %-10s %4s %8s %8s %8s %8s  %s" bus from to bits expected min max skew verdict]
foreach bus [lsort [dict keys $buses]] {
    set bits [dict get $buses $bus bits]
    set delays [lsort -real [lmap bit [dict keys $bits] {lindex [dict get $bits $bit] 0}]]
    set longest [lindex $delays end]
    set skew [expr {$longest - [lindex $delays 0]}]
    set wanted [expr {[dict exists $expected $bus] ? [dict get $expected $bus] : 0}]
    set faults {}
    if {$wanted == 0} {
        lappend faults "not an expected crossing"
    } elseif {[dict size $bits] < $wanted} {
        lappend faults "bits missing"
    }
    if {$longest > $delay_limit} {
        lappend faults "delay over $delay_limit ns"
    }
    if {$skew > $skew_limit} {
        lappend faults "skew over $skew_limit ns"
    }
    if {$longest > [lindex $worst_delay 0]} {
        set worst_delay [list $longest $bus]
    }
    if {$skew > [lindex $worst_skew 0]} {
        set worst_skew [list $skew $bus]
    }
    set verdict [expr {[llength $faults] ? "FAIL [join $faults {, }]" : "PASS"}]
    if {[llength $faults]} {
        incr failed
    }
    append table "\n" [format "%-32s %-10s %-10s %4d %8s %8.3f %8.3f %8.3f  %s" $bus [dict get $buses $bus from] \
        [dict get $buses $bus to] [dict size $bits] [expr {$wanted ? $wanted : "-"}] [lindex $delays 0] $longest $skew $verdict]
}
dict for {bus wanted} $expected {
    if {![dict exists $buses $bus]} {
        append table "\n" [format "%-32s %-10s %-10s %4d %8d %8s %8s %8s  %s" $bus - - 0 $wanted - - - "FAIL not found"]
        incr failed
    }
}
puts "\nCrossings at the $corner corner: delay limit $delay_limit ns, skew limit $skew_limit ns (latest arrival of each bit)"
puts $table
puts ""
foreach line [split $table "\n"] {
    if {[string match "*FAIL*" $line]} {
        puts "FAIL  [string trim $line]"
    }
}

# List the synchronizers and their widths
set stage_limit [setting SYNC_STAGE_LIMIT 1.2]
set expected_syncs [dict create]
foreach lane {0 1 2 3} {
    dict set expected_syncs u_lane_buffer$lane.u_write_sync 5
    dict set expected_syncs u_lane_buffer$lane.u_read_sync 5
    dict set expected_syncs u_lane_buffer$lane.u_drop_sync 4
    dict set expected_syncs u_lane_buffer$lane.u_flush_sync 1
    dict set expected_syncs u_lane_buffer$lane.u_lane_reset 1
}
dict set expected_syncs u_core_reset 1
dict set expected_syncs u_reg_port.u_req_sync 1
dict set expected_syncs u_reg_port.u_ack_sync 1
dict set expected_syncs u_reg_port.u_reg_reset_sync 1
dict set expected_syncs u_reg_port.u_reg_reset 1
dict set expected_syncs u_reg_port.u_core_running 1
dict set expected_syncs u_llr_output.u_port_reset 1

# Measure the path from each first stage to its second stage
# The second stage is whatever register data pin the first stage reaches, so a buffer or
# delay cell put between them is followed and counted. The yosys names of the second stages
# differ between sync_2ff and reset_sync, so they are not matched by name.
set syncs [dict create]
set stage_faults 0
foreach cell [get_cells {*_sync.stage1_q* *_reset.stage1_q* u_reg_port.u_core_running.stage1_q*}] {
    set launch_pin [register_clock_pin $cell]
    if {$launch_pin eq ""} {
        continue
    }
    set name [get_full_name $cell]
    regexp {^(.*)\.stage1_q(.*)$} $name -> sync rest
    set bit [lindex [bus_and_bit "stage1_q$rest"] 1]
    if {[llength [get_property $launch_pin clocks]] == 0} {
        puts "FAIL  $name has no clock"
        incr stage_faults
        continue
    }
    set ends [find_timing_paths -from $cell -path_delay max -group_path_count 16 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    set taken {}
    foreach end $ends {
        set end_pin [get_property $end endpoint]
        if {[get_property $end_pin lib_pin_name] ne "D"} {
            continue
        }
        lappend taken [list [get_property [lindex [get_property $end points] end] arrival] [$end margin] \
            [$end is_path_delay] $end_pin]
    }
    if {[llength $taken] == 0} {
        puts "FAIL  $name has no second stage"
        incr stage_faults
        continue
    }
    set launch [get_property $launch_pin arrival_max_rise]
    foreach path $taken {
        lassign $path arrival setup bounded end_pin
        set second [get_cells -of_objects $end_pin]
        set second_name [get_full_name $second]
        set capture_pin [register_clock_pin $second]
        set clocks [lmap clock [get_property $capture_pin clocks] {get_name $clock}]
        if {[llength $clocks] != 1} {
            puts "FAIL  $second_name is clocked by [llength $clocks] clocks"
            incr stage_faults
            continue
        }
        if {!$bounded} {
            puts "FAIL  $second_name from $name is not bounded by a maximum delay in the constraints"
            incr stage_faults
            dict set syncs $sync unbounded 1
        }
        set clock [lindex $clocks 0]
        set period [get_property [get_clocks $clock] period]

        # A capture clock later than the launch is not credited, because the tree's variation
        # between the two flops is not modelled here.
        set skew [expr {[get_property $capture_pin arrival_max_rise] - $launch}]
        set delay [expr {$arrival - $launch}]
        set setup [expr {$setup * 1e9}]
        set resolution [expr {$period - ($delay + $setup) - max(0.0, -$skew)}]
        set previous [expr {[dict exists $syncs $sync bits $bit] ? [lindex [dict get $syncs $sync bits $bit] 4] : 1e9}]
        if {$resolution < $previous} {
            dict set syncs $sync bits $bit [list $delay $setup $skew $period $resolution $second_name]
        }
        dict set syncs $sync clock $clock
    }
}

# Report each synchronizer bit
puts "\nSynchronizer bits at the $corner corner, first stage clock pin to second stage D (ns)"
puts [format "%-32s %4s %8s %8s %8s %8s %10s  %s" synchronizer bit delay setup skew period resolution "second stage"]
foreach sync [lsort [dict keys $syncs]] {
    set bits [dict get $syncs $sync bits]
    foreach bit [lsort -integer [dict keys $bits]] {
        lassign [dict get $bits $bit] delay setup skew period resolution second_name
        puts [format "%-32s %4d %8.3f %8.3f %8.3f %8.3f %10.3f  %s" $sync $bit $delay $setup $skew $period \
            $resolution $second_name]
    }
}

# Judge each synchronizer
set sync_table [format "%-32s %-10s %4s %8s %8s %10s  %s" synchronizer clock bits expected delay resolution verdict]
set resolution_lines {}
foreach sync [lsort [dict keys $syncs]] {
    set bits [dict get $syncs $sync bits]
    set figures [dict values $bits]
    set longest [lindex [lsort -real [lmap figure $figures {expr {[lindex $figure 0] + [lindex $figure 1]}}]] end]
    set delay [lindex [lsort -real [lmap figure $figures {lindex $figure 0}]] end]
    set resolution [lindex [lsort -real [lmap figure $figures {lindex $figure 4}]] 0]
    set wanted [expr {[dict exists $expected_syncs $sync] ? [dict get $expected_syncs $sync] : 0}]
    set faults {}
    if {$wanted == 0} {
        lappend faults "not an expected synchronizer"
    } elseif {[dict size $bits] < $wanted} {
        lappend faults "bits missing"
    }
    if {[dict exists $syncs $sync unbounded]} {
        lappend faults "not bounded"
    }
    if {$longest > $stage_limit} {
        lappend faults "delay and setup over $stage_limit ns"
    }
    set verdict [expr {[llength $faults] ? "FAIL [join $faults {, }]" : "PASS"}]
    append sync_table "\n" [format "%-32s %-10s %4d %8s %8.3f %10.3f  %s" $sync [dict get $syncs $sync clock] \
        [dict size $bits] [expr {$wanted ? $wanted : "-"}] $delay $resolution $verdict]
    lappend resolution_lines [format "%s %s %d %.4f" $sync [dict get $syncs $sync clock] [dict size $bits] $resolution]
}
dict for {sync wanted} $expected_syncs {
    if {![dict exists $syncs $sync]} {
        append sync_table "\n" [format "%-32s %-10s %4d %8d %8s %10s  %s" $sync - 0 $wanted - - "FAIL not found"]
    }
}
puts "\nSynchronizers at the $corner corner: data delay and setup limit $stage_limit ns, resolution time is the\
period less data delay, setup and any skew that brings the capture clock before the launch"
puts $sync_table
puts ""
foreach line [split $sync_table "\n"] {
    if {[string match "*FAIL*" $line]} {
        puts "FAIL  [string trim $line]"
        incr stage_faults
    }
}
incr failed $stage_faults

# Write the worst resolution time of each synchronizer
set logs [setting LAYOUT_CHECK_LOGS build/layout_checks]
if {[file pathtype $logs] ne "absolute"} {
    set logs [file join $project_dir $logs]
}
file mkdir $logs
set resolution_file [file join $logs sync_resolution_$corner.txt]
set out [open $resolution_file w]
puts $out "corner $corner"
puts $out "layout $layout_name"
puts $out "verdict [expr {$stage_faults ? "FAIL" : "PASS"}]"
foreach line $resolution_lines {
    puts $out "synchronizer $line"
}
close $out
puts "Wrote $resolution_file"

# Suggest rows for the pending list
if {[lindex $worst_delay 0] > $delay_limit} {
    puts "Suggested row for signoff/pending:"
    puts [format "%-25s %s" gray_bus_delay [format "%s reaches %.3f ns at the %s corner on %s, against the specification's %s ns" \
        [lindex $worst_delay 1] [lindex $worst_delay 0] $corner $layout_name $delay_limit]]
}
if {[lindex $worst_skew 0] > $skew_limit} {
    puts "Suggested row for signoff/pending:"
    puts [format "%-25s %s" gray_bus_skew [format "%s has %.3f ns of bit-to-bit skew at the %s corner on %s, against the specification's %s ns" \
        [lindex $worst_skew 1] [lindex $worst_skew 0] $corner $layout_name $skew_limit]]
}
finish $check $failed
