# Floorplan and scan check

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl
set build_dir [file normalize $::env(BUILD_DIR)]
if {[info exists ::env(CHECK_ODB)]} {
    set odb $::env(CHECK_ODB)
} else {
    set odb $build_dir/5_global_place.odb
}
set misses 0
proc verdict {ok text} {
    global misses
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr misses
    }
}

# Read the placed design
puts "Checking $odb"
read_db $odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::units}]
}
set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_south [um [$core yMin]]
set core_east [um [$core xMax]]
set core_north [um [$core yMax]]
set die [$block getDieArea]

# Find the macros by master and instance name
set macros [dict create]
foreach role $macro_roles {
    lassign $role master word name
    set matches {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && ($word eq "" || [string first $word [$inst getName]] >= 0)} {
            lappend matches $inst
        }
    }
    verdict [expr {[llength $matches] == 1}] "macro $name: [llength $matches] instance of $master"
    if {[llength $matches] == 1} {
        dict set macros $name [lindex $matches 0]
    }
}

# Check utilization against the target
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
set clock_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential] && ![string match "sg13g2_*lgcp*" [$master getName]]} {
        incr flops
        if {[string match "sg13g2_sdf*" [$master getName]]} {
            incr scan_flops
        }
    }
    if {[string match "sg13g2_*lgcp*" [$master getName]]} {
        incr clock_gates
    }
}
set core_area [expr {($core_east - $core_west) * ($core_north - $core_south)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set recorded [odb::dbDoubleProperty_find $block starting_utilization]
set starting [expr {$recorded eq "NULL" ? -1.0 : [$recorded getValue]}]
verdict [expr {abs($starting - $target_utilization) <= 0.01}] [format "starting utilization %.1f%% with scan flops, target %.0f%% +/- 1" \
    [expr {100 * $starting}] [expr {100 * $target_utilization}]]
puts [format "INFO  utilization now %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area]
set aspect [expr {($core_east - $core_west) / ($core_north - $core_south)}]
verdict [expr {abs($aspect - $aspect_ratio) <= 0.01}] [format "core %.2f x %.2f um, aspect %.3f, target %.2f" \
    [expr {$core_east - $core_west}] [expr {$core_north - $core_south}] $aspect $aspect_ratio]

# Check the scan flops
verdict [expr {$flops > 0 && $scan_flops == $flops}] "scan flops $scan_flops of $flops flops"
verdict [expr {$clock_gates > 0}] "clock gates $clock_gates"

# Check macro orientation and the edge that carries the pins
proc pin_edge {inst} {
    set box [$inst getBBox]
    set south 0
    set north 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
            incr south
        } else {
            incr north
        }
    }
    if {$north == 0} {
        return south
    }
    if {$south == 0} {
        return north
    }
    return mixed
}
set expected {
    flux_table  R0 south
    hit_count   R0 south
    log_table   R0 south
    ring_bank_a MX north
    ring_bank_b MX north
    llr_buffer  R0 south
    codebook0   R0 south
    codebook1   MX north
}
foreach {name orient edge} $expected {
    if {![dict exists $macros $name]} {
        continue
    }
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    verdict [expr {[$inst getOrient] eq $orient && [pin_edge $inst] eq $edge}] [format "macro %-11s %s, pins %s, at (%.2f, %.2f), wanted %s with pins %s" \
        $name [$inst getOrient] [pin_edge $inst] [um [$box xMin]] [um [$box yMin]] $orient $edge]
}
if {[dict size $macros] == [llength $macro_roles]} {
    set box0 [[dict get $macros codebook0] getBBox]
    set box1 [[dict get $macros codebook1] getBBox]
    verdict [expr {[$box0 yMin] > [$box1 yMax]}] "codebooks face each other, codebook0 above codebook1"
    foreach name {flux_table hit_count log_table} {
        set box [[dict get $macros $name] getBBox]
        verdict [expr {abs([um [$box yMax]] - $core_north) < 0.5}] "$name on the north edge"
    }
    foreach name {ring_bank_a ring_bank_b} {
        set box [[dict get $macros $name] getBBox]
        verdict [expr {abs([um [$box yMin]] - $core_south) < 0.5}] "$name on the south edge"
    }
}

# Check that macros lie in the core, apart by their halo, with no row or legal cell in the halo
# Global placement overlaps cells freely, so cells in a halo count only once they are legalized.
set on_rows 0
set placed_cells 0
foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
        continue
    }
    incr placed_cells
    set offset [expr {([[$cell getBBox] yMin] - [$core yMin]) % int(round($row_height * $units))}]
    if {$offset == 0} {
        incr on_rows
    }
}
set legal [expr {$placed_cells > 0 && $on_rows == $placed_cells}]
puts [format "INFO  %d of %d cells on the row grid, placement %s" $on_rows $placed_cells [expr {$legal ? "legalized" : "global"}]]
set halo [expr {int(round($macro_halo * $units))}]
foreach name [dict keys $macros] {
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set apart 1
    foreach other [dict keys $macros] {
        if {$other eq $name} {
            continue
        }
        set other_box [[dict get $macros $other] getBBox]
        if {[$box xMin] < [$other_box xMax] + $halo && [$other_box xMin] < [$box xMax] + $halo &&
            [$box yMin] < [$other_box yMax] + $halo && [$other_box yMin] < [$box yMax] + $halo} {
            set apart 0
        }
    }
    set rows 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
            incr rows
        }
    }
    set intruders 0
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
            continue
        }
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell_box xMax] &&
            [$cell_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell_box yMax]} {
            incr intruders
        }
    }
    set clear [expr {$rows == 0 && (!$legal || $intruders == 0)}]
    verdict [expr {$inside && $apart && $clear && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        [format "macro %-11s inside the core %s, %.0f um halo clear of macros %s, rows in halo %d, cells in halo %d%s, status %s" \
        $name [expr {$inside ? "yes" : "no"}] $macro_halo [expr {$apart ? "yes" : "no"}] $rows $intruders \
        [expr {$legal ? "" : " (not judged before legalizing)"}] [$inst getPlacementStatus]]
}

# Check cell density in the fences and the plan's regions
proc region_density {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set cells 0.0
    set blocked 0.0
    set halo [expr {$::macro_halo * $::units}]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set left [expr {max($x1 * $::units, [$box xMin] - $halo)}]
            set right [expr {min($x2 * $::units, [$box xMax] + $halo)}]
            set bottom [expr {max($y1 * $::units, [$box yMin] - $halo)}]
            set top [expr {min($y2 * $::units, [$box yMax] + $halo)}]
            if {$right > $left && $top > $bottom} {
                set blocked [expr {$blocked + ($right - $left) * ($top - $bottom) / $::units / $::units}]
            }
            continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set free [expr {($x2 - $x1) * ($y2 - $y1) - $blocked}]
    return [expr {$free > 0 ? $cells / $free : 1.0}]
}
# A fence holds its own group, and other cells leave it when they are legalized.
foreach region [$block getRegions] {
    set members 0.0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            set master [$inst getMaster]
            set members [expr {$members + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    foreach box [$region getBoundaries] {
        set fence_area [expr {[um [$box getDX]] * [um [$box getDY]]}]
        set density [region_density [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        verdict [expr {$members / $fence_area <= $max_region_density && (!$legal || $density <= $max_region_density)}] \
            [format "fence %-14s %s, its group %.1f%%, all cells %.1f%%, limit %.0f%%" [$region getName] [$region getRegionType] \
            [expr {100 * $members / $fence_area}] [expr {100 * $density}] [expr {100 * $max_region_density}]]
    }
}
verdict [expr {[llength [$block getRegions]] == 2}] "monitor fences [llength [$block getRegions]], expected 2"
if {[dict size $macros] == [llength $macro_roles]} {
    set slice_west [expr {$core_west + $west_strip_width}]
    set slice_east [expr {$slice_west + $monitor_slice_width}]
    set north_bottom [um [[[dict get $macros hit_count] getBBox] yMin]]
    set ring_top [um [[[dict get $macros ring_bank_a] getBBox] yMax]]
    set ring_east [um [[[dict get $macros ring_bank_b] getBBox] xMax]]
    set llr_top [um [[[dict get $macros llr_buffer] getBBox] yMax]]
    set codebook0_bottom [um [[[dict get $macros codebook0] getBBox] yMin]]
    set plan_regions [list \
        west_strip $core_west $core_south $slice_west $core_north \
        weighting_band $slice_east [expr {$north_bottom - $weighting_band_height}] $core_east $north_bottom \
        scorer $slice_east $llr_top $core_east [expr {$north_bottom - $weighting_band_height}] \
        slot_band $slice_east $ring_top $ring_east [expr {$ring_top + $slot_band_height}] \
        south_east $ring_east $core_south $core_east $llr_top]
    foreach {name x1 y1 x2 y2} $plan_regions {
        set density [region_density $x1 $y1 $x2 $y2]
        verdict [expr {$density <= $max_region_density}] [format "region %-14s (%.0f, %.0f) to (%.0f, %.0f), density %.1f%%, limit %.0f%%" \
            $name $x1 $y1 $x2 $y2 [expr {100 * $density}] [expr {100 * $max_region_density}]]
    }
}

# Check the pin sides
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set layer [[$box getTechLayer] getName]
            if {$x - [$die xMin] < 1000} {
                return [list west $x $y $layer]
            }
            if {[$die xMax] - $x < 1000} {
                return [list east $x $y $layer]
            }
            if {$y - [$die yMin] < 1000} {
                return [list south $x $y $layer]
            }
            if {[$die yMax] - $y < 1000} {
                return [list north $x $y $layer]
            }
            return [list inside $x $y $layer]
        }
    }
    return [list none 0 0 none]
}
set sides {
    lane_* west
    reg_*  west
    test_mode west
    scan_* west
    llr_*  east
    mon_in* north
    mon_out* south
    core_clk south
    core_rst_n south
}
set wrong {}
set counted [dict create]
set layers [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [pin_side $bterm] side x y layer
    dict incr layers $layer
    set wanted ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    dict incr counted "$side"
    if {$side ne $wanted} {
        lappend wrong "$name on $side, wanted $wanted"
    }
    if {[string match "mon_*" $name] && ([um $x] < $core_west + $west_strip_width || [um $x] > $core_west + $west_strip_width + $monitor_slice_width)} {
        lappend wrong "$name outside the monitor slice"
    }
}
verdict [expr {[llength $wrong] == 0}] "pin sides [dict get $counted] with [llength $wrong] misplaced [lrange $wrong 0 4]"

# Check the layers: signals up to the top routing layer, supplies on the pin layer, nothing on TopMetal2
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set high_pins 0
dict for {layer count} $layers {
    if {$layer eq "none" || [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
        incr high_pins $count
    }
}
verdict [expr {[lindex [split $signal_layers -] 1] eq $top_signal_layer && $top_signal_layer eq "Metal5"}] \
    "signal routing layers $signal_layers, top $top_signal_layer"
verdict [expr {$high_pins == 0}] "signal pins on layers [dict keys $layers], above $top_signal_layer: $high_pins"
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            incr high_wires
        }
    }
}
verdict [expr {$high_wires == 0}] "signal wires above $top_signal_layer: $high_wires"
set supply_layers [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                dict incr supply_layers [[$shape getTechLayer] getName]
            }
        }
    }
}
verdict [expr {![dict exists $supply_layers TopMetal2] && [dict exists $supply_layers $supply_pin_layer]}] \
    "supply layers [dict keys $supply_layers], TopMetal2 empty"
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_pins [[$box getTechLayer] getName]
            }
        }
    }
}
verdict [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq $supply_pin_layer}] \
    "supply pins [llength $supply_pins] on [lsort -unique $supply_pins]"

# Check the scan chains
# A chain is followed from its input port through buffers and delay cells to each scan input, and
# each flop's clock back through the tree and clock gates to its clock port.
proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]
}
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[is_repeater $inst]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
    }
    return $found
}
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm CLK]
        }
    }
    return ""
}
set chain_clocks {}
foreach {clock count} $scan_chain_domains {
    lappend chain_clocks {*}[lrepeat $count $clock]
}
set in_chain 0
set chain_ok 0
set chained [dict create]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        verdict 0 "scan chain $chain: no net on scan_in\[$chain\]"
        continue
    }
    set net [$bterm getNet]
    set flops {}
    set clocks {}
    set end ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set end "[llength $loads] scan loads"
            break
        }
        set load [lindex $loads 0]
        if {[string match "scan_out*" $load]} {
            set end $load
            break
        }
        if {[llength $flops] > 2 * $scan_max_length} {
            set end "no end"
            break
        }
        lappend flops $load
        dict incr clocks [clock_port $load]
        set net [[$load findITerm Q] getNet]
    }
    incr in_chain [llength $flops]
    foreach flop $flops {
        dict set chained [$flop getName] $chain
    }
    set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "none"}]
    set ok [expr {$end eq "scan_out\[$chain\]" && [dict keys $clocks] eq [lindex $chain_clocks $chain] &&
        [llength $flops] > 0 && [llength $flops] <= $scan_max_length && ![string match "*stage1_q*" $last]}]
    incr chain_ok $ok
    verdict $ok [format "scan chain %2d: %3d flops on %s, ends at %s, last flop %s" $chain [llength $flops] \
        [join [dict keys $clocks] ,] $end $last]
}
verdict [expr {$in_chain == $scan_flops}] "scan flops on a chain: $in_chain of $scan_flops"
set enabled 0
foreach inst [$block getInsts] {
    if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SCE] getNet]
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set driver "NULL"
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [is_repeater [$other getInst]]} {
                    set driver [[$other getInst] findITerm A]
                }
            }
            set net [expr {$driver eq "NULL" ? "NULL" : [$driver getNet]}]
        }
        if {$net ne "NULL" && [[lindex [$net getBTerms] 0] getName] eq "scan_en"} {
            incr enabled
        }
    }
}
verdict [expr {$enabled == $scan_flops}] "scan enables driven by scan_en: $enabled of $scan_flops"

# Check the spare cells
# A cluster in each bin of a 7 x 5 grid over the core holds the mix below, with a scan flop that a
# chain of its own clock domain takes in. A bin's cells lie within 300 um of its centre, and the
# reach allows for the clusters that keep clear of a macro.
set spare_mix {nand2 3 nor2 2 inv 2 buf 1 and2 1 or2 1 mux2 1 xor2 1 xnor2 1 flop 1}
set spare_bins [expr {7 * 5}]
set spare_reach 350.0
set spare_member_reach 50.0
proc driver_master {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [[[$other getInst] getMaster] getName]
        }
    }
    return ""
}
set spares [dict create]
set spare_names [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_(\d+)$} [$inst getName] -> kind index] && $kind ni {tielo tiehi}} {
        dict lappend spares $kind $inst
        dict set spare_names [$inst getName] 1
    }
}
set clusters [expr {[dict exists $spares flop] ? [llength [dict get $spares flop]] : 0}]
set wrong_kinds {}
dict for {kind count} $spare_mix {
    set found [expr {[dict exists $spares $kind] ? [llength [dict get $spares $kind]] : 0}]
    if {$found != $count * $spare_bins} {
        lappend wrong_kinds "$kind $found"
    }
}
set total 0
dict for {kind insts} $spares {
    incr total [llength $insts]
    if {![dict exists $spare_mix $kind]} {
        lappend wrong_kinds "$kind unexpected"
    }
}
verdict [expr {$clusters == $spare_bins && [llength $wrong_kinds] == 0}] \
    "spare cells $total in $clusters clusters, expected $spare_bins clusters of $spare_mix [join $wrong_kinds {, }]"

# Gather each cluster by the running numbers of its cells
set centres [dict create]
dict for {kind insts} $spares {
    if {![dict exists $spare_mix $kind]} {
        continue
    }
    foreach inst $insts {
        regexp {_(\d+)$} [$inst getName] -> index
        set box [$inst getBBox]
        dict lappend centres [expr {$index / [dict get $spare_mix $kind]}] \
            [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $inst]
    }
}
set spread 0.0
dict for {cluster members} $centres {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    foreach member $members {
        set spread [expr {max($spread, abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y))}]
    }
    dict set centres $cluster [list $x $y]
}
verdict [expr {$spread <= $spare_member_reach}] [format "spare clusters compact, members within %.1f um of their centre, limit %.0f" \
    $spread $spare_member_reach]

# Check the connections: gate inputs tied, outputs open, dont_touch; flop tied, clocked and chained
set bad_gates {}
set bad_flops {}
dict for {kind insts} $spares {
    foreach inst $insts {
        set problems {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$kind ne "flop" && [$iterm isInputSignal] && ![string match "sg13g2_tie*" [driver_master $iterm]]} {
                lappend problems "$pin untied"
            }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $kind ne "flop" &&
                [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
                lappend problems "$pin loaded"
            }
            if {$kind eq "flop" && $pin eq "D" && [driver_master $iterm] ne "sg13g2_tielo"} {
                lappend problems "D not tied low"
            }
            if {$kind eq "flop" && $pin eq "RESET_B" && [driver_master $iterm] ne "sg13g2_tiehi"} {
                lappend problems "RESET_B not tied high"
            }
        }
        if {$kind eq "flop"} {
            if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
                lappend problems "no scan flop"
            }
            if {[clock_port $inst] eq ""} {
                lappend problems "no clock port"
            }
            if {![dict exists $chained [$inst getName]]} {
                lappend problems "on no chain"
            }
            if {[llength $problems]} {
                lappend bad_flops "[$inst getName]: [join $problems {, }]"
            }
        } else {
            if {![$inst isDoNotTouch]} {
                lappend problems "not dont_touch"
            }
            if {[llength $problems]} {
                lappend bad_gates "[$inst getName]: [join $problems {, }]"
            }
        }
    }
}
verdict [expr {[llength $bad_gates] == 0}] "spare gates tied, open and dont_touch, [llength $bad_gates] wrong [lrange $bad_gates 0 2]"
verdict [expr {$clusters > 0 && [llength $bad_flops] == 0}] \
    "spare flops tied, clocked from a port and on a chain, [llength $bad_flops] wrong [lrange $bad_flops 0 2]"

# Check that no spare cell lies in a macro halo or a fence
set intruders {}
dict for {kind insts} $spares {
    foreach inst $insts {
        set box [$inst getBBox]
        foreach other [dict values $macros] {
            set macro_box [$other getBBox]
            if {[$box xMin] < [$macro_box xMax] + $halo && [$macro_box xMin] - $halo < [$box xMax] &&
                [$box yMin] < [$macro_box yMax] + $halo && [$macro_box yMin] - $halo < [$box yMax]} {
                lappend intruders "[$inst getName] at [[$other getMaster] getName]"
            }
        }
        foreach region [$block getRegions] {
            foreach fence [$region getBoundaries] {
                if {[$box xMin] < [$fence xMax] && [$fence xMin] < [$box xMax] && [$box yMin] < [$fence yMax] && [$fence yMin] < [$box yMax]} {
                    lappend intruders "[$inst getName] in [$region getName]"
                }
            }
        }
    }
}
verdict [expr {[llength $intruders] == 0}] "spare cells clear of macro halos and fences, [llength $intruders] inside [lrange $intruders 0 2]"

# Check that every standard cell lies within reach of a cluster
set farthest 0.0
set farthest_name none
set beyond 0
set points [dict values $centres]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $spare_names [$inst getName]] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nearest 1e9
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $spare_reach} {
        incr beyond
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name [$inst getName]
    }
}
verdict [expr {[llength $points] > 0 && $beyond == 0}] [format "spare reach: farthest cell %.0f um from a cluster (%s), %d beyond the limit of %.0f um" \
    $farthest $farthest_name $beyond $spare_reach]

# Report the verdict
if {$misses} {
    puts "FLOORPLAN CHECK FAILED: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
