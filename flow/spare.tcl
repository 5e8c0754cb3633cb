# Ledsham-DMAP spare cells

# Cluster mix and spacing
# Every input of the gates ties low, and the 24 gate inputs of a cluster fill three tie cells to the
# fanout limit exactly. The tie sharing after stitching then never moves a spare gate's input, which
# the dont_touch on the gate would refuse (ODB-0370).
set spare_gates {
    nand2 sg13g2_nand2_1 2
    nand2 sg13g2_nand2_2 1
    nor2  sg13g2_nor2_1  2
    inv   sg13g2_inv_1   1
    inv   sg13g2_inv_2   1
    buf   sg13g2_buf_2   1
    and2  sg13g2_and2_1  1
    or2   sg13g2_or2_1   1
    mux2  sg13g2_mux2_1  1
    xor2  sg13g2_xor2_1  1
    xnor2 sg13g2_xnor2_1 1
}
set spare_flop sg13g2_sdfrbpq_1
set spare_bin_columns 7
set spare_bin_rows 5
set spare_cluster_width 24.0
set spare_search_step 5.0

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Check the tie arithmetic
set gate_inputs 0
foreach {kind master count} $spare_gates {
    foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr gate_inputs $count
        }
    }
}
if {$gate_inputs % $tie_fanout} {
    error "the spare gates of a cluster have $gate_inputs inputs, not a multiple of the tie fanout $tie_fanout"
}

# Collect what a cluster must keep clear of: macros with their halo, fences and blockages
set spare_keepouts {}
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spare_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Index the rows by their lower edge
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Return the orientation of the row that holds a span, or nothing
proc spare_row_at {x1 x2 y} {
    if {![dict exists $::row_spans $y]} {
        return ""
    }
    foreach span [dict get $::row_spans $y] {
        lassign $span left right orient
        if {$x1 >= $left && $x2 <= $right} {
            return $orient
        }
    }
    return ""
}

# Return whether a cluster box lies on rows and clear of every keep-out
proc spare_box_free {x1 y1 x2 y2} {
    foreach keepout $::spare_keepouts {
        lassign $keepout left bottom right top
        if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
            return 0
        }
    }
    for {set y $y1} {$y < $y2} {incr y [dbu $::row_height]} {
        if {[spare_row_at $x1 $x2 $y] eq ""} {
            return 0
        }
    }
    return 1
}

# List the cells of one cluster, the flop last
set members {}
foreach {kind master count} $spare_gates {
    for {set copy 0} {$copy < $count} {incr copy} {
        lappend members $kind $master
    }
}
set cluster_cells [expr {[llength $members] / 2 + 1}]
set cluster_ties [expr {$gate_inputs / $tie_fanout + 2}]
set cluster_length 0.0
foreach {kind master} [concat $members [list flop $spare_flop] [lrepeat $cluster_ties tie sg13g2_tielo]] {
    set cluster_length [expr {$cluster_length + [microns [[$db findMaster $master] getWidth]]}]
}
# Allow one row more than the cell widths need, for what the packing leaves at each row end
set cluster_rows [expr {int(ceil($cluster_length / $spare_cluster_width)) + 1}]
set box_width [dbu $spare_cluster_width]
set box_height [expr {$cluster_rows * [dbu $row_height]}]

# Map each functional flop to its clock
# A spare flop takes the clock of the nearest functional flop, from the clock's port, so that the
# chain stitching puts it into a chain of that domain and the tree builder balances it with them.
set flop_clocks {}
foreach clock [all_clocks] {
    set port [lindex [get_property $clock sources] 0]
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach cell [all_registers -clock $clock -cells] {
        if {[string match "sg13g2_sdf*" [get_property $cell ref_name]]} {
            lassign [[sta::sta_to_db_inst $cell] getLocation] x y
            lappend flop_clocks [list $x $y $net]
        }
    }
}

# List the free cluster places of an area by their distance from a point
proc spare_candidates {left bottom right top centre_x centre_y} {
    global core box_width box_height step site row_height
    set candidates {}
    for {set x $left} {$x + $box_width <= $right} {incr x $step} {
        for {set y $bottom} {$y + $box_height <= $top} {incr y $step} {
            set snapped_x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
            set snapped_y [expr {[$core yMin] + ($y - [$core yMin]) / [dbu $row_height] * [dbu $row_height]}]
            set distance [expr {abs($snapped_x + $box_width / 2 - $centre_x) + abs($snapped_y + $box_height / 2 - $centre_y)}]
            lappend candidates [list $distance $snapped_x $snapped_y]
        }
    }
    return [lsort -integer -index 0 $candidates]
}

# Find each bin's cluster place: the bin centre, else the nearest free point in the bin
# A bin without rows, such as the one under the log table east of the hit-count RAM, takes the
# nearest free point within half a bin of it that no other cluster holds.
set bin_width [expr {[$core dx] / $spare_bin_columns}]
set bin_height [expr {[$core dy] / $spare_bin_rows}]
set step [dbu $spare_search_step]
set site [dbu $site_width]
set places {}
set homeless {}
for {set row 0} {$row < $spare_bin_rows} {incr row} {
    for {set column 0} {$column < $spare_bin_columns} {incr column} {
        set left [expr {[$core xMin] + $column * $bin_width}]
        set bottom [expr {[$core yMin] + $row * $bin_height}]
        set centre_x [expr {$left + $bin_width / 2}]
        set centre_y [expr {$bottom + $bin_height / 2}]
        set found 0
        foreach candidate [spare_candidates $left $bottom [expr {$left + $bin_width}] [expr {$bottom + $bin_height}] \
                $centre_x $centre_y] {
            lassign $candidate distance x y
            if {[spare_box_free $x $y [expr {$x + $box_width}] [expr {$y + $box_height}]]} {
                lappend places [list $column $row $x $y $distance]
                set found 1
                break
            }
        }
        if {!$found} {
            lappend homeless [list $column $row $left $bottom $centre_x $centre_y]
        }
    }
}
foreach bin $homeless {
    lassign $bin column row left bottom centre_x centre_y
    set found 0
    foreach candidate [spare_candidates [expr {max([$core xMin], $left - $bin_width / 2)}] \
            [expr {max([$core yMin], $bottom - $bin_height / 2)}] \
            [expr {min([$core xMax], $left + 3 * $bin_width / 2)}] \
            [expr {min([$core yMax], $bottom + 3 * $bin_height / 2)}] $centre_x $centre_y] {
        lassign $candidate distance x y
        if {![spare_box_free $x $y [expr {$x + $box_width}] [expr {$y + $box_height}]]} {
            continue
        }
        set clash 0
        foreach place $places {
            lassign $place - - other_x other_y
            if {$x < $other_x + 2 * $box_width && $other_x < $x + 2 * $box_width &&
                $y < $other_y + 2 * $box_height && $other_y < $y + 2 * $box_height} {
                set clash 1
                break
            }
        }
        if {!$clash} {
            lappend places [list $column $row $x $y $distance]
            puts [format "Spare bin (%d, %d): no free place inside, cluster %.1f um from its centre" $column $row \
                [microns $distance]]
            set found 1
            break
        }
    }
    if {!$found} {
        puts "Spare bin ($column, $row): no free place"
    }
}
set places [lsort -integer -index 1 [lsort -integer -index 0 $places]]

# Find the supply nets
# The spare cells are joined to them here, because global_connect skips dont_touch cells (ODB-0383).
set supplies [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        dict lappend supplies [$net getSigType] $net
    }
}
foreach type {POWER GROUND} {
    if {![dict exists $supplies $type] || [llength [dict get $supplies $type]] != 1} {
        error "expected one $type net, found: $supplies"
    }
}
proc spare_supplies {inst} {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            $iterm connect [lindex [dict get $::supplies $type] 0]
        }
    }
}

# Make a tie cell and its net
proc spare_tie {name master x y orient} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    spare_supplies $inst
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block [string map {tielo low tiehi high} $name]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    return [list $inst $net]
}

# Name a new spare cell by its kind and running number
set counts [dict create]
proc spare_cell {kind master} {
    dict incr ::counts $kind
    set name spare_${kind}_[expr {[dict get $::counts $kind] - 1}]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    spare_supplies $inst
    return $inst
}

# Build the clusters
set ties 0
set report [open $report_dir/spare_cells.rpt w]
puts $report [format "%-7s %-6s %10s %10s %9s %-10s %s" cluster bin "x (um)" "y (um)" "off (um)" clock cells]
set cluster 0
foreach place $places {
    lassign $place column row x0 y0 distance

    # Lay the cells out in rows from the south-west corner
    set cells {}
    foreach {kind master} $members {
        lappend cells [spare_cell $kind $master]
    }
    set flop [spare_cell flop $spare_flop]
    set x $x0
    set y $y0
    set slots {}
    foreach inst [concat $cells [list $flop] [lrepeat $cluster_ties tie]] {
        set width [expr {$inst eq "tie" ? [[$db findMaster sg13g2_tielo] getWidth] : [[$inst getMaster] getWidth]}]
        if {$x + $width > $x0 + $box_width} {
            set x $x0
            incr y [dbu $row_height]
        }
        lappend slots [list $inst $x $y [spare_row_at $x0 [expr {$x0 + $box_width}] $y]]
        incr x $width
    }
    set tie_slots {}
    foreach slot $slots {
        lassign $slot inst x y orient
        if {$inst eq "tie"} {
            lappend tie_slots [list $x $y $orient]
            continue
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }

    # Tie the gate inputs low, eight to a tie cell
    set loads {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    set tie_nets {}
    for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
        lassign [lindex $tie_slots [llength $tie_nets]] x y orient
        lassign [spare_tie spare_tielo_$ties sg13g2_tielo $x $y $orient] tie net
        incr ties
        foreach iterm [lrange $loads $first [expr {$first + $tie_fanout - 1}]] {
            $iterm connect $net
        }
        $tie setDoNotTouch 1
        lappend tie_nets $net
    }

    # Tie the flop's data low and its reset inactive, and clock it from its nearest neighbour's port
    # Its scan pins stay open for the chain stitching.
    lassign [lindex $tie_slots end-1] x y orient
    lassign [spare_tie spare_tielo_$ties sg13g2_tielo $x $y $orient] tie net
    incr ties
    [$flop findITerm D] connect $net
    lassign [lindex $tie_slots end] x y orient
    lassign [spare_tie spare_tiehi_$ties sg13g2_tiehi $x $y $orient] tie net
    incr ties
    [$flop findITerm RESET_B] connect $net
    set nearest ""
    set nearest_distance 0
    foreach entry $flop_clocks {
        lassign $entry fx fy net
        set reach [expr {abs($fx - $x0) + abs($fy - $y0)}]
        if {$nearest eq "" || $reach < $nearest_distance} {
            set nearest $net
            set nearest_distance $reach
        }
    }
    [$flop findITerm CLK] connect $nearest

    # Keep repair and resizing off the gates
    # The flop stays free, since the tree builder must move its clock pin to a leaf.
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
    puts $report [format "%-7d %d,%-4d %10.2f %10.2f %9.1f %-10s %s" $cluster $column $row [microns $x0] [microns $y0] \
        [microns $distance] [$nearest getName] [join [lmap inst [concat $cells [list $flop]] {$inst getName}]]]
    incr cluster
}
close $report

# Record the rule on the block for the layout picture
set total [expr {$cluster * $cluster_cells}]
set rule [format "one cluster of %d per bin of %.0f x %.0f um, %d x %d bins" $cluster_cells \
    [microns $bin_width] [microns $bin_height] $spare_bin_columns $spare_bin_rows]
odb::dbStringProperty_create $block spare_rule $rule
puts "Spare cells: $total in $cluster clusters ($rule), $ties tie cells, see $report_dir/spare_cells.rpt"
puts "Spare cells by kind: $counts"
