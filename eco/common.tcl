# Ledsham-DMAP functional ECO helpers

source [file join [file dirname [info script]] .. flow common.tcl]

# Escape a netlist name as the database holds it
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Return the centre of an instance or a port pin
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_centre {bterm} {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return ""
}

# Follow a clock net up through buffers and inverters to its port or clock gate
proc clock_root {net} {
    set key [$net getName]
    if {![info exists ::clock_roots($key)]} {
        set ::clock_roots($key) [trace_clock_root $net]
    }
    return $::clock_roots($key)
}

proc trace_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|clkbuf)_} $master]} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
            continue
        }
        if {[regexp {lgcp} $master]} {
            return [list gate [$driver getName]]
        }
        return [list cell [$driver getName]]
    }
    return ""
}

# Count the sinks of a clock net, antenna diodes aside
proc clock_sinks {net} {
    global antenna_cell
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_cell} {
            incr sinks
        }
    }
    return $sinks
}

# Place each new cell at the mean of the pins that its nets reach, repeated until it settles
# Clock, supply and wide nets pull nothing: a new cell belongs beside its own logic.
proc spread_new_cells {cells {rounds 40}} {
    set position [dict create]
    foreach inst $cells {
        if {[$inst isPlaced]} {
            dict set position [$inst getName] [inst_centre $inst]
        }
    }
    set new_names [dict create]
    foreach inst $cells {
        dict set new_names [$inst getName] 1
    }
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} {
                        continue
                    }
                    set name [$other_inst getName]
                    if {[dict exists $new_names $name]} {
                        if {![dict exists $position $name]} {
                            continue
                        }
                        lassign [dict get $position $name] x y
                    } else {
                        lassign [inst_centre $other_inst] x y
                    }
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
                foreach bterm [$net getBTerms] {
                    set centre [bterm_centre $bterm]
                    if {$centre ne ""} {
                        lassign $centre x y
                        incr sum_x $x
                        incr sum_y $y
                        incr count
                    }
                }
            }
            if {$count} {
                dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
        }
    }
    return $position
}

# Put new cells at their places and legalize them, with every other cell locked
proc legalize_new_cells {cells position} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach inst $cells {
        if {![dict exists $position [$inst getName]]} {
            error "no place found for [$inst getName]"
        }
        lassign [dict get $position [$inst getName]] x y
        set master [$inst getMaster]
        set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set new_names [dict create]
    foreach inst $cells {
        dict set new_names [$inst getName] 1
    }
    set status [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $new_names [$inst getName]]} {
            dict set status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $status [$inst getName]]} {
            $inst setPlacementStatus [dict get $status [$inst getName]]
        }
    }
    check_placement -verbose
    set moved 0.0
    foreach inst $cells {
        lassign [dict get $position [$inst getName]] x y
        lassign [inst_centre $inst] placed_x placed_y
        set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
    }
    puts [format "Legalized %d new cells, the farthest %.1f um from its ideal place" [llength $cells] [microns $moved]]
}

# Take the wires off the touched nets, route them and the fill again, and repair antennas
# Every other net keeps its wires; the router's first passes still run over the whole block.
proc route_touched_nets {touched stage {incremental 1}} {
    global report_dir fill_cells antenna_cell
    set rerouted 0
    foreach net $touched {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "ECO: $rerouted nets to route"
    if {$incremental} {
        global_route -end_incremental -congestion_report_file $report_dir/congestion_$stage.rpt
    } else {
        global_route -congestion_report_file $report_dir/congestion_$stage.rpt -verbose
    }
    set unguided 0
    foreach net $touched {
        if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
            [llength [$net getGuides]] == 0} {
            incr unguided
        }
    }
    puts "ECO: $unguided touched nets without a guide in the database"
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1
    set antenna_rounds 0
    while {[check_antennas -report_file $report_dir/antennas_$stage.rpt] && $antenna_rounds < 2} {
        remove_fillers
        repair_antennas $antenna_cell
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1
        incr antenna_rounds
    }
    set violations 0
    if {[file exists $report_dir/${stage}_drc.rpt]} {
        set handle [open $report_dir/${stage}_drc.rpt]
        set violations [llength [regexp -all -inline {violation type} [read $handle]]]
        close $handle
    }
    puts "ECO: $rerouted nets rerouted, router violations $violations"
    return [list $rerouted $violations]
}

# Fail when a cell of the base moved, changed its master or is gone
proc check_base_cells {list_file} {
    set block [ord::get_db_block]
    set handle [open $list_file]
    set faults 0
    foreach line [split [read $handle] "\n"] {
        if {$line eq ""} {
            continue
        }
        lassign $line name master x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts "ERROR: base cell $name is gone"
            incr faults
            continue
        }
        lassign [$inst getLocation] now_x now_y
        if {[[$inst getMaster] getName] ne $master || $now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
            puts "ERROR: base cell $name changed: $master $x $y $orient"
            incr faults
        }
    }
    close $handle
    if {$faults} {
        error "$faults cells of the base moved, changed or are gone"
    }
    puts "Every cell of the base is in place"
}
