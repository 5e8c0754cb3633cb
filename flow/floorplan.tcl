# Ledsham-DMAP floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the synthesized design
read_slow_libraries
read_db $build_dir/1_synth.odb
read_constraints $project_dir/constraints/dmap_func.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Split the tie cells and remove the buffers that ABC left
set tielo_pin [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
set tiehi_pin [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
repair_tie_fanout $tielo_pin
repair_tie_fanout $tiehi_pin
remove_buffers
puts "Cells after buffer removal: [llength [$block getInsts]]"

# Sum cell area, with every flop at its scan twin's size
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [$db findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
    if {$twin ne "NULL"} {
        set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
        incr flops
    }
}
puts [format "Cell area %.0f um2, scan adds %.0f um2 on %d flops, macros %.0f um2" \
    $cell_area $scan_area $flops $macro_area]

# Take the outline frozen with the RTL
# The plan derives it from the cell area at 50% utilization and 1.5:1. It is fixed here, so that a
# later netlist change never moves the die.
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
    $die_width $die_height [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set core [$block getCoreArea]
set core_west [microns [$core xMin]]
set core_south [microns [$core yMin]]

# Align the tracks to the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the macros from the core edges
# Every macro has its pins on its bottom edge: R0 faces them south, MX north.
set macros [find_macros]
set west [expr {$core_west + $west_strip_width + $monitor_slice_width + $macro_halo}]
set east [microns [$core xMax]]
set south $core_south
set north [microns [$core yMax]]
proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
proc place_macro_at {name x y orient} {
    global site_width core_west core_south macros
    set inst [dict get $macros $name]
    set x [expr {$core_west + ceil(($x - $core_west) / $site_width - 1e-6) * $site_width}]
    set y [expr {$core_south + floor(($y - $core_south) / 0.42 + 1e-6) * 0.42}]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "Macro %-12s %-42s at (%8.2f, %8.2f) %s" $name [$inst getName] $x $y $orient]
}

# Place the north row, pins south onto the weighting band
# The spare width is shared out as channels after each macro, so the log table never overhangs.
set north_row {flux_table hit_count log_table}
set spare [expr {$east - $west}]
foreach name $north_row {
    set spare [expr {$spare - [lindex [macro_size [dict get $macros $name]] 0]}]
}
set north_channel [expr {min($macro_channel, $spare / [llength $north_row])}]
if {$north_channel < $macro_halo} {
    error [format "the north row leaves %.2f um between macros, less than the %.2f um halo" $north_channel $macro_halo]
}
set x $west
foreach name $north_row {
    lassign [macro_size [dict get $macros $name]] width height
    place_macro_at $name $x [expr {$north - $height}] R0
    set x [expr {$x + $width + $north_channel}]
}
set north_row_height [lindex [macro_size [dict get $macros hit_count]] 1]

# Place the ring banks, pins north onto the slot band, with core_clk between them
set inst [dict get $macros ring_bank_a]
lassign [macro_size $inst] ring_width ring_height
place_macro_at ring_bank_a $west $south MX
set clock_gap_west [expr {$west + $ring_width}]
set clock_gap_east [expr {$clock_gap_west + $macro_channel}]
place_macro_at ring_bank_b $clock_gap_east $south MX

# Place the codebooks and the LLR buffer at the east end
# Each codebook spans most of the scorer's width and blocks Metal2 and Metal4, so a routing
# channel is left between it and the east edge. Flush with the halo, the nets between the
# scorer and the bands above and below it had no vertical path within 780 um and global
# routing overflowed over codebook0.
set inst [dict get $macros codebook1]
lassign [macro_size $inst] codebook_width codebook_height
set codebook_x [expr {$east - $macro_channel - $codebook_width}]
set codebook0_y [expr {$north - $north_row_height - $weighting_band_height - $codebook_height}]
place_macro_at codebook0 $codebook_x $codebook0_y R0

# Stack the LLR buffer under codebook1, pins south onto the output stage
# West of the codebooks, the LLR buffer split the accumulator into cells above and below it, and
# their nets went round its ends: 0.28 pF on one gate and 5 ns of setup lost at global route.
# Under codebook1 it adds no wall of its own, and its pins face the output stage and the llr pins.
set inst [dict get $macros llr_buffer]
lassign [macro_size $inst] llr_width llr_height
set llr_y [expr {$south + $ring_height + $slot_band_height}]
# The nets between the scorer above the stack and the output stage below it cross in a channel at
# the east edge: with 30 um, they went round the stack's west end instead, up to 2 mm long.
set stack_x [expr {$east - $stack_channel - $llr_width}]
place_macro_at llr_buffer $stack_x $llr_y R0
place_macro_at codebook1 $stack_x [expr {$llr_y + $llr_height + 2 * $macro_halo}] MX

# Check that every macro is legal
set illegal 0
set placed [dict values $macros]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "ERROR: [$inst getName] lies outside the core"
        incr illegal
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        puts "ERROR: [$inst getName] is off the manufacturing grid"
        incr illegal
    }
    foreach other $placed {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        set gap [dbu $macro_halo]
        if {[$box xMin] < [$other_box xMax] + $gap && [$other_box xMin] < [$box xMax] + $gap &&
            [$box yMin] < [$other_box yMax] + $gap && [$other_box yMin] < [$box yMax] + $gap} {
            puts "ERROR: [$inst getName] is within the halo of [$other getName]"
            incr illegal
        }
    }
}
if {$illegal} {
    error "$illegal illegal macro placements"
}

# Cut the rows under the macros and their halos
# Row pieces narrower than the supply pin pitch are removed too, so that every row left is crossed
# by a TopMetal1 strap of each supply.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $supply_pin_pitch

# Cut back the rows east of a line between two heights
proc trim_rows {west south north} {
    global site_width supply_pin_pitch
    set trimmed 0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $south || [$box yMin] >= $north || [$box xMax] <= $west} {
            continue
        }
        set site [$row getSite]
        set sites [expr {($west - [$box xMin]) / [$site getWidth]}]
        lassign [$row getOrigin] x y
        set name [$row getName]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        if {$sites * $site_width >= $supply_pin_pitch} {
            odb::dbRow_create [ord::get_db_block] $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
        }
        incr trimmed
    }
    puts [format "Rows cut back east of x = %.2f um between y = %.2f and %.2f um: %d" [microns $west] \
        [microns $south] [microns $north] $trimmed]
}

# Keep cells out of the band above codebook0 east of the hit-count RAM
# Global placement filled it with scorer cells, which reach codebook0's pins and the rest of the scorer
# only through the channel at the east edge or round the codebook's west end. East of the log table
# their nets overflowed global routing, and under it a sg13g2_nand3_1 drove 0.50 pF round the
# codebook's east end, -6.9 ns at the first timing ECO. The rows are cut back, because a placement
# blockage there held the fenced monitor stages still in global placement until it diverged (GPL-0305).
# A strip under the log table keeps its rows for the table's own registers: without it log_data_q sat
# west of the cut and its read path lost 1.0 ns to the wire (-0.055 ns at the final stage).
set log_table_box [[dict get $macros log_table] getBBox]
trim_rows [expr {[[[dict get $macros hit_count] getBBox] xMax] + [dbu $macro_halo]}] \
    [expr {[[[dict get $macros codebook0] getBBox] yMax] + [dbu $macro_halo]}] \
    [expr {[$log_table_box yMin] - [dbu $macro_halo] - [dbu $log_table_strip_height]}]
trim_rows [expr {[$log_table_box xMax] + [dbu $macro_halo]}] \
    [expr {[[[dict get $macros codebook0] getBBox] yMax] + [dbu $macro_halo]}] [$core yMax]

# Keep the channel east of the codebook1 and LLR buffer stack free for routing
trim_rows [expr {[[[dict get $macros llr_buffer] getBBox] xMax] + [dbu $macro_halo]}] \
    [expr {[[[dict get $macros llr_buffer] getBBox] yMin] - [dbu $macro_halo]}] \
    [expr {[[[dict get $macros codebook1] getBBox] yMax] + [dbu $macro_halo]}]

# Place the pins by interface
set slice_west [expr {$core_west + $west_strip_width}]
set slice_east [expr {$slice_west + $monitor_slice_width}]
set test_top [expr {$south + $test_pin_span}]
set register_top [expr {$test_top + $register_pin_span}]
set lane_top [expr {$north - $pin_corner_keepout}]
set lane_span [expr {($lane_top - $register_top) / 4.0}]
proc pin_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return [lsort -dictionary -unique $names]
}
proc pin_region {edge low high patterns} {
    set names [pin_names $patterns]
    set_io_pin_constraint -region [format "%s:%.2f-%.2f" $edge $low $high] -pin_names $names
    set_io_pin_constraint -group -order -pin_names $names
    puts [format "Pins %-6s %8.2f to %8.2f: %d (%s)" $edge $low $high [llength $names] [join $patterns]]
}
for {set lane 0} {$lane < 4} {incr lane} {
    set high [expr {$lane_top - $lane * $lane_span}]
    pin_region left [expr {$high - $lane_span}] $high [list lane_clk$lane lane_rst_n$lane lane_valid$lane lane_data$lane*]
}
pin_region left $test_top $register_top {reg_*}
pin_region left [expr {$south + $pin_corner_keepout}] $test_top {test_mode scan_en scan_in* scan_out*}
pin_region right [expr {$south + $pin_corner_keepout}] [expr {$south + $llr_pin_span}] {llr_*}
pin_region top $slice_west $slice_east {mon_in*}
pin_region bottom $slice_west $slice_east {mon_out*}
pin_region bottom $clock_gap_west $clock_gap_east {core_clk core_rst_n}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance $pin_corner_keepout \
    -min_distance 1 -min_distance_in_tracks

# Buffer every port that switches
# Each port then meets one buffer of its own, which placement puts beside its pin. The test
# controls are freed, because buffer_ports skips inputs under case analysis. The scan ports get
# their buffers when the chains are stitched, and the clock ports are left to the trees.
free_test_controls
set cells_before [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
puts "Port buffers: [expr {[llength [$block getInsts]] - $cells_before}]"

# Fence the monitor stages at the ends of the slice
proc buffer_chain {net direction} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {$direction eq "load" && ![$iterm isInputSignal]} {
                continue
            }
            if {$direction eq "driver" && ![$iterm isOutputSignal]} {
                continue
            }
            if {[string match "*_buf_*" [$master getName]]} {
                lappend found $inst
                foreach other [$inst getITerms] {
                    if {$other ne $iterm && [$other getNet] ne "NULL" && [$other getSigType] in {SIGNAL CLOCK}} {
                        lappend nets [$other getNet]
                    }
                }
            } elseif {[$master isSequential]} {
                lappend found $inst
            }
        }
    }
    return $found
}
proc fence {name x1 y1 x2 y2 insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    set db [ord::get_db]
    # Take each register's tie cells into the fence with it
    set ties {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} {
                continue
            }
            foreach driver [$net getITerms] {
                if {[string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
                    lappend ties [$driver getInst]
                }
            }
        }
    }
    # Add each cell once, in the order found
    # Sorting the cells themselves would order them by their addresses in memory, and the
    # group's order, which detailed placement follows, would change from one session to the next.
    set members [dict create]
    foreach inst [concat $insts $ties] {
        dict set members $inst 1
    }
    set insts [dict keys $members]
    foreach inst $insts {
        $group addInst $inst
        set master [$inst getMaster]
        set twin [$db findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
        if {$twin ne "NULL"} {
            set master $twin
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set density [expr {$area / (($x2 - $x1) * ($y2 - $y1))}]
    puts [format "Fence %s: %d cells, %.0f um2 with scan, %.1f%% of its area" $name [llength $insts] $area [expr {100 * $density}]]
    return $density
}
set stage1 {}
set stage2 {}
foreach bterm [$block getBTerms] {
    if {[string match "mon_in*" [$bterm getName]]} {
        lappend stage1 {*}[buffer_chain [$bterm getNet] load]
    }
    if {[string match "mon_out*" [$bterm getName]]} {
        lappend stage2 {*}[buffer_chain [$bterm getNet] driver]
    }
}
proc count_flops {insts} {
    return [llength [lsearch -all -inline [lmap inst [lsort -unique $insts] {[$inst getMaster] isSequential}] 1]]
}
if {[count_flops $stage1] != 144 || [count_flops $stage2] != 144} {
    error "monitor stages: found [count_flops $stage1] and [count_flops $stage2] registers, not 144 each"
}
set dense 0
if {[fence monitor_stage1 $slice_west [expr {$north - $monitor_stage_depth}] $slice_east $north $stage1] > $max_region_density} {
    incr dense
}
if {[fence monitor_stage2 $slice_west $south $slice_east [expr {$south + $monitor_stage_depth}] $stage2] > $max_region_density} {
    incr dense
}
if {$dense} {
    error "$dense monitor fences are over [expr {100 * $max_region_density}]% full"
}

# Save the floorplan
write_db $build_dir/2_floorplan.odb
puts "Wrote $build_dir/2_floorplan.odb"
