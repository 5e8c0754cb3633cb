# Ledsham-DMAP flow helpers

source [file join [file dirname [info script]] settings.tcl]

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file normalize $::env(BUILD_DIR)]
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_CORES)

# Read the slow-corner Liberty of the cells and macros
proc read_slow_libraries {} {
    global slow_cell_lib sram_dir sram_slow_suffix macro_roles
    set ::corners {slow}
    define_corners slow
    read_liberty -corner slow $slow_cell_lib
    foreach master [lsort -unique [lmap role $macro_roles {lindex $role 0}]] {
        read_liberty -corner slow $sram_dir/lib/$master$sram_slow_suffix
    }
}

# Read the slow and fast Liberty of the cells and macros as two corners
proc read_corner_libraries {} {
    global slow_cell_lib fast_cell_lib sram_dir sram_slow_suffix sram_fast_suffix macro_roles
    set ::corners {slow fast}
    define_corners slow fast
    read_liberty -corner slow $slow_cell_lib
    read_liberty -corner fast $fast_cell_lib
    foreach master [lsort -unique [lmap role $macro_roles {lindex $role 0}]] {
        read_liberty -corner slow $sram_dir/lib/$master$sram_slow_suffix
        read_liberty -corner fast $sram_dir/lib/$master$sram_fast_suffix
    }
}

# Set the wire parasitics of the estimates and the routing layers
# The platform's layer values are nominal, so their capacitance is scaled as the extracted parasitics
# are (times 1.12 slow, 0.88 fast). Clock nets are routed on Metal4 and Metal5, and their estimate
# takes that layer's values; on the lower layers the routed tree came out 0.4 ns wider than estimated.
proc set_layer_parasitics {} {
    global platform_dir signal_layers clock_layers clock_wire_layer capacitance_factors corners
    set platform [open $platform_dir/setRC.tcl]
    set values [read $platform]
    close $platform
    set layers [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $values]
    set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $values]
    if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $values -> wire_resistance wire_capacitance] ||
        [llength $layers] != 20 || [llength $vias] != 18} {
        error "the platform's setRC.tcl does not hold the expected layer values"
    }
    foreach corner $corners {
        set factor [dict get $capacitance_factors $corner]
        foreach {line layer resistance capacitance} $layers {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        }
        foreach {line via resistance} $vias {
            set_layer_rc -corner $corner -via $via -resistance $resistance
        }
        set_wire_rc -corner $corner -signal -resistance $wire_resistance -capacitance [expr {$wire_capacitance * $factor}]
        set_wire_rc -corner $corner -clock -layer $clock_wire_layer
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Read a database of a stage after the clock tree at both corners, timed on the built tree
proc read_tree_database {odb} {
    global project_dir
    read_corner_libraries
    read_db $odb
    set ::clock_tree_built 1
    read_constraints $project_dir/constraints/dmap_func.sdc
}

# Read an SDC, failing on any object query that finds nothing
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set ::empty_queries {}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::empty_queries "QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} {
        error "reading $sdc failed: $message"
    }
    foreach query $::empty_queries {
        puts "ERROR: in $sdc, $query matches nothing"
    }
    if {[llength $::empty_queries]} {
        error "[llength $::empty_queries] constraints in $sdc match nothing"
    }
    puts "Read $sdc: every query matches"
}

# Free the test controls for repair
# The functional SDC holds scan_en and test_mode at 0. With them free, the flow also repairs hold
# on the scan paths, which sign-off times in the shift mode.
proc free_test_controls {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    puts "Test controls free for repair: scan_en, test_mode"
}

# Fail on unclocked registers and on endpoints that no check or bound covers
proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
    set text [sta::redirect_string_end]
    set problems {}
    set unstitched 0
    set section ""
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} {
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        set pattern [string map {[ \\[ ] \\]} $name]
        # Scan inputs stay unconnected until the chains are stitched.
        if {[regexp {/(SCD|SCE)$} $name] && [get_nets -quiet -of_objects [get_pins -quiet $pattern]] in {{} NULL}} {
            incr unstitched
            continue
        }
        # An endpoint that a set_max_delay from an asynchronous input reaches
        # counts as unconstrained in check_setup but has a finite slack.
        if {[string match "unconstrained endpoint*" $section]} {
            set pins [get_pins -quiet $pattern]
            if {[llength $pins] == 0} {
                set pins [get_ports -quiet $pattern]
            }
            if {[llength $pins] == 1} {
                set slack [get_property $pins slack_max]
                if {$slack ne "INF" && abs($slack) < 1e6} {
                    puts "Bounded by set_max_delay only: $name"
                    continue
                }
            }
        }
        lappend problems "$section: $name"
    }
    if {$unstitched} {
        puts "Scan inputs not yet stitched: $unstitched"
    }
    foreach problem $problems {
        puts "ERROR: $problem"
    }
    if {[llength $problems]} {
        error "[llength $problems] timing checks are missing"
    }
    puts "Constraints: every endpoint is timed and every register clocked"
}

# Find the macros by master and instance name
proc find_macros {} {
    global macro_roles
    set found {}
    set block [ord::get_db_block]
    foreach role $macro_roles {
        lassign $role master word name
        set matches {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master} {
                continue
            }
            if {$word eq "" || [string first $word [$inst getName]] >= 0} {
                lappend matches $inst
            }
        }
        if {[llength $matches] != 1} {
            error "macro $name: [llength $matches] instances of $master match '$word'"
        }
        dict set found $name [lindex $matches 0]
    }
    return $found
}

# Count the supply pins that no net reaches
proc count_floating_supplies {} {
    set floating 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                if {$floating < 20} {
                    puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                }
                incr floating
            }
        }
    }
    return $floating
}

# Convert database units to microns
proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# Take new cells that lie inside a fence into its group
# Tree and repair buffers join no group, and legalizing would push them out of the fence.
proc join_fences {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        set group [$block findGroup [$region getName]]
        set joined 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach boundary [$region getBoundaries] {
                if {$x > [$boundary xMin] && $x < [$boundary xMax] && $y > [$boundary yMin] && $y < [$boundary yMax]} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
        }
        puts "Fence [$region getName]: $joined new cells joined"
    }
}

# Read extracted parasitics at both corners
# The kit's extraction rules are nominal, and sign-off takes the maximum and minimum RC corners as
# the nominal capacitance times 1.12 and 0.88, so the flow reads the same scaled copies.
proc read_corner_parasitics {spef} {
    global project_dir capacitance_factors
    foreach {corner factor} $capacitance_factors {
        set scaled [file rootname $spef]_$corner.spef
        exec python3 $project_dir/scripts/scale_spef.py $spef $scaled $factor
        read_spef -corner $corner $scaled
    }
}

# Report setup and hold slack at both corners
proc report_corner_slacks {stage} {
    global report_dir report_path_count
    set summary [format "%-6s %-6s %9s %11s" corner check "WNS (ns)" "TNS (ns)"]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {check min_max} {setup max hold min} {
            set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
            set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
            append summary [format "\n%-6s %-6s %9.3f %11.3f" $corner $check $wns $tns]
        }
    }
    puts "Timing after $stage\n$summary"
    set report $report_dir/timing_$stage.rpt
    set out [open $report w]
    puts $out "Timing after $stage, 5% derates\n$summary"
    close $out
    sta::redirect_file_append_begin $report
    foreach corner {slow fast} {
        puts "\nWorst setup endpoints, $corner"
        report_checks -path_delay max -scenes $corner -group_path_count $report_path_count -format end
        puts "\nWorst hold endpoints, $corner"
        report_checks -path_delay min -scenes $corner -group_path_count $report_path_count -format end
    }
    puts "\nWorst setup path, slow"
    report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
    puts "\nWorst hold path, fast"
    report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3
    sta::redirect_file_end
    puts "Wrote $report"
}

# Report insertion delay and skew of every clock, the macros' clock pins apart
proc report_clock_trees {stage} {
    global report_dir
    set summary [format "%-10s %6s %8s %8s %8s %8s %7s %10s %10s" clock sinks min mean max skew macros "macro min" "macro max"]
    foreach clock [all_clocks] {
        set flops {}
        set macros {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {[string match "RM_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend macros $arrival
            } else {
                lappend flops $arrival
            }
        }
        set flops [lsort -real $flops]
        set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
        set line [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %7d" [get_name $clock] [llength $flops] \
            [lindex $flops 0] $mean [lindex $flops end] [expr {[lindex $flops end] - [lindex $flops 0]}] [llength $macros]]
        if {[llength $macros]} {
            set macros [lsort -real $macros]
            append line [format " %10.3f %10.3f" [lindex $macros 0] [lindex $macros end]]
        }
        append summary "\n$line"
    }
    puts "Clock arrivals after $stage, slow corner, late rise (ns)\n$summary"
    set report $report_dir/clocks_$stage.rpt
    set out [open $report w]
    puts $out "Clock arrivals after $stage, slow corner, late rise (ns)\n$summary"
    close $out
    sta::redirect_file_append_begin $report
    foreach corner {slow fast} {
        puts "\nLatency and skew, $corner corner"
        report_clock_latency -scenes $corner -digits 3
    }
    sta::redirect_file_end
    puts "Wrote $report"
}

# Put the last driver of each macro input beside its pin
# The estimates draw a wire straight across a macro. Two hold delay cells that legalizing left
# above codebook0 reached its write-data pins on its bottom edge around the macro, through 240 um
# of routed wire: 0.68 ns of slew at sign-off against the SRAM's 0.595 ns, where the estimate
# said 0.35 ns (the closure run record). A buffer or delay cell that drives one macro input from
# behind the macro, within its width and past the edge that holds the pin, moves to that pin's edge,
# and its own input takes the longer wire, from logic whose limit is 2.5 ns. Drivers elsewhere
# reach the pin by a route that the estimate measures.
proc pull_macro_input_drivers {} {
    global macro_halo
    set pulled 0
    set macros [dict values [find_macros]]
    foreach inst $macros {
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set driver ""
            set macro_loads 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                } elseif {[[[$other getInst] getMaster] isBlock]} {
                    incr macro_loads
                }
            }
            if {$driver eq "" || $macro_loads != 1 || [$driver getPlacementStatus] in {FIRM LOCKED COVER} ||
                ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
                continue
            }
            set pin [$iterm getBBox]
            set master [$driver getMaster]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
            set driver_box [$driver getBBox]
            set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
            set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
            if {([$pin yMin] + [$pin yMax]) / 2 < ([$box yMin] + [$box yMax]) / 2} {
                set y [expr {[$box yMin] - [dbu $macro_halo] - [$master getHeight]}]
                set behind [expr {$driver_y > [$box yMin]}]
            } else {
                set y [expr {[$box yMax] + [dbu $macro_halo]}]
                set behind [expr {$driver_y < [$box yMax]}]
            }
            if {$behind && $driver_x > [$box xMin] && $driver_x < [$box xMax]} {
                $driver setLocation $x $y
                incr pulled
            }
        }
    }
    puts "Macro input drivers moved to their pin edge: $pulled"
}

# Put an antenna diode beside each macro input and beside each gate that a macro output drives
# The abstracts of the SRAMs give only their own wire up to the pin, so check_antennas sees neither
# the gates inside a macro nor the gates that a macro drives through its pins, and the routed
# wire across a macro's edge can break the antenna rule in the GDS while check_antennas passes.
# A diode goes in the row beyond the macro's halo, facing the pin, or to the right of the gate, and
# a pin counts as protected by a diode on its net within macro_diode_reach of it, so that the
# procedure can run again after each repair, which splits nets and adds gates. Inputs held by a tie
# cell are left out: the tie cell's own diffusion is on the net, which reaches no farther than
# tie_share_distance. The own strict antenna check judges every net in the GDS.
proc protect_macro_pins {} {
    global antenna_cell macro_diode_reach
    set block [ord::get_db_block]
    set reach [dbu $macro_diode_reach]
    # Each target: the pin to protect and the place of its diode
    set targets {}
    foreach macro [dict values [find_macros]] {
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set tied 0
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
                if {!$tied} {
                    lappend targets [list $iterm {*}[diode_place $iterm]]
                }
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set load_master [[$load getInst] getMaster]
                    if {![$load isInputSignal] || [$load_master isBlock] || [$load_master getName] eq $antenna_cell} {
                        continue
                    }
                    lappend targets [list $load {*}[diode_place $load]]
                }
            }
        }
    }
    # Add a diode where none lies within reach
    set added 0
    foreach target $targets {
        lassign $target iterm x y
        set net [$iterm getNet]
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set protected 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] ne $antenna_cell} {
                continue
            }
            set diode [[$other getInst] getBBox]
            set distance [expr {abs(([$diode xMin] + [$diode xMax]) / 2 - $pin_x) + abs(([$diode yMin] + [$diode yMax]) / 2 - $pin_y)}]
            if {$distance <= $reach} {
                set protected 1
                break
            }
        }
        if {$protected} {
            continue
        }
        add_diode macro_pin_diode $net $x $y
        incr added
    }
    puts "Macro pins: [llength $targets] to protect, $added antenna diodes added"
}

# The place of a diode for an input pin: in the row beyond the halo facing a macro's pin, or to the
# right of a gate
proc diode_place {iterm} {
    global antenna_cell macro_halo
    set master [[ord::get_db] findMaster $antenna_cell]
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock]} {
        return [list [$box xMax] [$box yMin]]
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    if {([$pin yMin] + [$pin yMax]) / 2 < ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMin] - [dbu $macro_halo] - [$master getHeight]}]
    } else {
        set y [expr {[$box yMax] + [dbu $macro_halo]}]
    }
    return [list $x $y]
}

# Add an antenna diode on a net, named PREFIX_N with the first free N, placed but not legalized
proc add_diode {prefix net x y} {
    global antenna_cell
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
        incr index
    }
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_cell] ${prefix}_$index]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    return $diode
}

# Hang each register that the tree builder left on a branch net onto a leaf of its clock
# The branch nets of a gated clock's tree are named clknet_L_N__leaf_ROOT, and one register on
# such a net (u_symbol_scorer.maximum_clk) saw 166 ps at the typical corner.
# The tree builder left ten registers on branch nets that drive leaf buffers, and one of them,
# 530 um from the branch buffer, saw 241 ps of clock slew at the typical corner against the
# 150 ps limit (the closure run record). Each such register joins the nearest leaf net of the same
# clock that has room under the fanout limit, so that it sits at the depth of its neighbours.
proc hang_branch_sinks_on_leaves {} {
    global clock_cluster_size
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
            continue
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver ne ""} {
            lassign [$driver getLocation] x y
            dict lappend leaves $root [list $net $x $y $loads]
        }
    }
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_\d+_\d+_(?:\d+_|_leaf_)(.+)$} [$net getName] -> root] ||
            ![dict exists $leaves $root]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential]} {
                continue
            }
            lassign [$inst getLocation] x y
            set best -1
            set best_distance 0
            set index 0
            foreach leaf [dict get $leaves $root] {
                lassign $leaf leaf_net leaf_x leaf_y loads
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$loads < $clock_cluster_size && ($best < 0 || $distance < $best_distance)} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            if {$best < 0} {
                puts "WARNING: no leaf of $root has room for [$inst getName]"
                continue
            }
            set leaf [lindex [dict get $leaves $root] $best]
            $iterm disconnect
            $iterm connect [lindex $leaf 0]
            dict set leaves $root [lreplace [dict get $leaves $root] $best $best [lreplace $leaf 3 3 [expr {[lindex $leaf 3] + 1}]]]
            puts [format "Clock sink %s moved from %s to %s, %.0f um from its buffer" [$inst getName] [$net getName] \
                [[lindex $leaf 0] getName] [microns $best_distance]]
            incr moved
        }
    }
    puts "Clock sinks moved from branch nets to leaves: $moved"
}
