# Ledsham-DMAP functional ECO: timing repair of the new logic

source [file join [file dirname [info script]] common.tcl]

# Read the routing with extracted parasitics at both corners
set round $::env(ECO_ROUND)
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_tree_database $eco_in
free_test_controls
set_layer_parasitics
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set ::env(EXTRACT_ODB) $eco_in
set ::env(EXTRACT_SPEF) $report_dir/eco_timing${round}_start.spef
exec >@stdout 2>@stderr openroad -no_init -threads $::env(NUM_CORES) -exit $project_dir/flow/extract.tcl
read_corner_parasitics $report_dir/eco_timing${round}_start.spef
report_corner_slacks eco_timing${round}_start

# Hold every cell of the base and every net that a base cell drives
# Repair may size, buffer and move only the cells that the ECO added. The spares it used belong to
# the base and stay as they are.
set base_cells [dict create]
set handle [open $report_dir/eco_base_cells.txt]
foreach line [split [read $handle] "\n"] {
    if {$line ne ""} {
        dict set base_cells [lindex $line 0] 1
    }
}
close $handle
set held_cells [dict create]
set free_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        continue
    }
    if {[dict exists $base_cells [$inst getName]]} {
        dict set held_cells [$inst getName] [$inst isDoNotTouch]
        $inst setDoNotTouch 1
    } else {
        incr free_cells
    }
}
set held_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $held_cells [[$iterm getInst] getName]]} {
            dict set held_nets [$net getName] [$net isDoNotTouch]
            $net setDoNotTouch 1
            break
        }
    }
    if {[llength [$net getBTerms]] && ![dict exists $held_nets [$net getName]]} {
        dict set held_nets [$net getName] [$net isDoNotTouch]
        $net setDoNotTouch 1
    }
}
puts "ECO: $free_cells cells free for repair, [dict size $held_cells] cells and [dict size $held_nets] nets held"

# Note each cell's master, place and status
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Take the fill out and open the incremental routing
remove_fillers
global_route -start_incremental

# Put the new loads of a base net behind a buffer of their own
# A copied cone can load a weak base driver many times over (a nor2 with 24 loads and a 2.6 ns slew
# in the first development run), and repair may not buffer a net whose driver and loads are held.
# The buffer sits at the driver, so the base net gains one pin, and repair sizes and buffers the
# new side freely.
set isolation_master [[ord::get_db] findMaster sg13g2_buf_4]
set isolated 0
set serial 0
dict for {name flag} $held_nets {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal] && ![dict exists $held_cells [[$iterm getInst] getName]]
                  && [[[$iterm getInst] getMaster] getName] ne $antenna_cell} {
            lappend new_loads $iterm
        }
    }
    if {$driver eq "" || [llength $new_loads] < 2} {
        continue
    }
    while {[$block findInst eco_isolation_$serial] ne "NULL"} {
        incr serial
    }
    set buffer [odb::dbInst_create $block $isolation_master eco_isolation_$serial]
    set buffered [odb::dbNet_create $block eco_isolation_net_$serial]
    $net setDoNotTouch 0
    foreach iterm $new_loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $net setDoNotTouch 1
    lassign [inst_centre [$driver getInst]] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr isolated
}
puts "ECO: $isolated base nets give their new loads a buffer of their own"

# Repair slew and capacitance, then setup, then hold, as the flow's timing ECO does
set eco_hold_margin 0.05
set eco_setup_margin 0.05
set eco_max_transition 0.75
set_max_transition $eco_max_transition [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
if {[catch {repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $repair_tns_percent} message]} {
    puts "ECO: setup repair stopped ($message), repairing again without buffering"
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $repair_tns_percent -skip_buffering
}
# Let hold repair delay the new loads of base nets, since a new register may take its data straight
# from a base flip-flop; the base cells themselves stay held. Where the worst hold path of such a
# net ends on a base cell, the resizer finds no load to buffer and stops (RSZ-3009), and hold is
# then repaired again with those nets held.
set opened {}
dict for {name flag} $held_nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $held_cells [[$iterm getInst] getName]]} {
            $net setDoNotTouch $flag
            lappend opened $net
            break
        }
    }
}
puts "ECO: [llength $opened] base nets with new loads open for hold repair"
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -repair_tns $repair_tns_percent} message]} {
    puts "ECO: hold repair stopped ($message), repairing again with the base nets held"
    foreach net $opened {
        $net setDoNotTouch 1
    }
    repair_timing -hold -hold_margin $eco_hold_margin -repair_tns $repair_tns_percent
}
pull_macro_input_drivers
join_fences

# Give the base its own marks back
dict for {name flag} $held_cells {
    [$block findInst $name] setDoNotTouch $flag
}
dict for {name flag} $held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch $flag
    }
}

# Legalize what repair added or changed, with every other cell locked
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        if {[dict exists $base_cells $name]} {
            error "repair changed $name of the base"
        }
        lappend changed $inst
    }
}
puts "ECO: repair added or changed [llength $changed] cells"
set touched [dict create]
if {[llength $changed]} {
    set position [dict create]
    foreach inst $changed {
        dict set position [$inst getName] [inst_centre $inst]
    }
    legalize_new_cells $changed $position
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    set handle [open $report_dir/eco_new_cells.txt a]
    foreach inst $changed {
        if {![dict exists $before [$inst getName]]} {
            puts $handle [$inst getName]
        }
    }
    close $handle
}

# Route the touched nets, or only fill the rows again when repair changed nothing
if {[dict size $touched]} {
    route_touched_nets [dict values $touched] eco_timing$round
} else {
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
}
set floating [count_floating_supplies]
if {$floating} {
    error "$floating floating supply pins"
}
check_base_cells $report_dir/eco_base_cells.txt
write_db $eco_out
puts "Wrote $eco_out"
