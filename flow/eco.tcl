# Ledsham-DMAP timing ECO on the routed design

source [file join [file dirname [info script]] common.tcl]

# Read the routing with extracted parasitics at both corners
# The second round starts from the first one's result. The first round's new buffers were sized
# on estimated wires, and one sg13g2_buf_1 then drove 0.28 pF of routed wire.
# The fourth round follows the last antenna repair (9_4_antenna), whose new routes of the nets with
# margin diodes left hold at -0.014 ns at the slow corner (lane_data3[26] into lane buffer 3).
set round $::env(ECO_ROUND)
set eco_in [dict get {1 9_detail_route 2 9_1_eco 3 9_2_eco 4 9_4_antenna} $round]
set eco_out [dict get {1 9_1_eco 2 9_2_eco 3 9_3_eco 4 9_5_eco} $round]
read_tree_database $build_dir/$eco_in.odb
free_test_controls
set_layer_parasitics
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set ::env(EXTRACT_ODB) $build_dir/$eco_in.odb
set ::env(EXTRACT_SPEF) $report_dir/eco${round}_start.spef
exec >@stdout 2>@stderr openroad -no_init -threads $::env(NUM_CORES) -exit $project_dir/flow/extract.tcl
read_corner_parasitics $report_dir/eco${round}_start.spef
report_corner_slacks eco${round}_start

# Note each cell's master, place and status
set before {}
set status {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    dict set status [$inst getName] [$inst getPlacementStatus]
}

# Split clock nets over the fanout limit
# The tree builder left the root of the small reg_clk tree driving 16 buffers, against the
# Liberty's fanout limit of 8. Each group of eight loads, in order along x, gets a buffer of its own,
# made in the database, since insert_buffer crashed on this design (makeNewInstName).
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_cell} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= $clock_cluster_size} {
        continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $clock_cluster_size - 1) / $clock_cluster_size}]
    set master [[ord::get_db] findMaster $clock_root_buffer]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $clock_cluster_size}] [expr {($group + 1) * $clock_cluster_size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 0}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / [llength $members]}]
        set buffer [odb::dbInst_create $block $master "[$net getName]_splitbuf$group"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block "[$net getName]_split$group"]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach load $members {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $branch
        }
    }
    puts "ECO: clock net [$net getName] with [llength $loads] loads split over $groups buffers"
}

# Strengthen clock buffers that drive antenna diodes
# Diodes add load but no fanout, and leaf nets with several of them had clock slews of about
# 0.32 ns at the typical corner, against the 0.15 ns that sign-off allows at the clock pins.
set strengthened 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver "NULL"
    set diodes 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} {
            incr diodes
        }
    }
    if {$diodes && $driver ne "NULL" && [[$driver getMaster] getName] in $clock_buffers &&
        [[$driver getMaster] getName] ne $clock_root_buffer} {
        $driver swapMaster [[ord::get_db] findMaster $clock_root_buffer]
        incr strengthened
    }
}
puts "ECO: $strengthened clock buffers with diodes on their nets set to $clock_root_buffer"

# Take the fill out and open the incremental routing
# The fill comes out first, so that new and resized cells find room beside their nets.
remove_fillers
global_route -start_incremental

# Repair slew and capacitance, then setup, then hold
# Long wires are left whole here. Split on the routed wires, a net of 450 um got a sg13g2_buf_1 at
# 350 um from its sg13g2_xor2_1 driver, and rerouted the xor drove 0.30 pF at a slew of 3.85 ns:
# -1.28 ns at sign-off. Setup repair aims past zero and may buffer in every round, since the
# rerouted nets come out longer than their estimates: on the release 1.5 netlist a path repaired to
# +0.061 ns came back at -0.057 ns, and one repaired to +0.021 ns at -0.050 ns.
set eco_hold_margin 0.05
set eco_setup_margin 0.15
set eco_max_transition 0.75

# Buffer the weak gates that drive long routed wires
# An sg13g2_o21ai_1, which has no larger size, drove 80 fF of routed wire at a slew of 1.22 ns on
# the scorer's worst path (-0.68 ns). The tighter transition holds in this session only.
set_max_transition $eco_max_transition [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Repair setup, without buffering where the router's tree of a net can't be rebuilt
# Setup repair stopped with RSZ-0074 on a net of a placement buffer and six loads, whose global
# route it found to reach one of them, also after a fresh global route of every net.
if {[catch {repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $repair_tns_percent} message]} {
    puts "ECO: setup repair stopped ($message), repairing again without buffering"
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $repair_tns_percent -skip_buffering
}
repair_timing -hold -hold_margin $eco_hold_margin -repair_tns $repair_tns_percent

# Repair the slews that hold delay cells leave
# A delay cell that hold repair put at a macro input drove its long wire at 0.85 ns, against the
# SRAM's 0.595 ns limit. The nets that hold repair split have no global route until the routing
# closes, and repair_design stopped on one of them (RSZ-0074), so this pass times every net on
# placement parasitics.
pull_macro_input_drivers
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Protect the macro pins and driven gates that the repairs added or split off
protect_macro_pins
global_connect
join_fences

# Legalize with every cell that the repair left alone, in master and place, locked in place
# Antenna diodes stay free: the detailed routing stage placed some beside gates in a fence without
# taking them into its group, and legalizing moves them out.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] &&
        [[$inst getMaster] getName] ne $antenna_cell} {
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

# Take the wires off every net whose pins were added, resized or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco$round.rpt

# Route the touched nets and fill the rows again
filler_placement $fill_cells
global_connect
detailed_route -output_drc $report_dir/eco${round}_drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas -report_file $report_dir/antennas_eco$round.rpt] && $antenna_rounds < 2} {
    remove_fillers
    repair_antennas $antenna_cell
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $report_dir/eco${round}_drc.rpt -verbose 1
    incr antenna_rounds
}

# Check supplies and save
set floating [count_floating_supplies]
if {$floating} {
    error "$floating floating supply pins"
}
write_db $build_dir/$eco_out.odb
puts "Wrote $build_dir/$eco_out.odb"
