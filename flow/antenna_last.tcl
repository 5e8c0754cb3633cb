# Ledsham-DMAP last antenna repair, after the fourth timing ECO round
#
# The fourth ECO round routes again the nets that its repairs touch, and its own repair_antennas
# after detailed routing left net39514 at 269.22 on Metal2 (a long Metal2 run into fanout39948, whose
# diode the router joined higher up), as the third round had left it at 251.8. The antenna stage
# before that round fixed the same net by a diode beside the pin and a new route. This stage does the
# same for each pin still over a limit, up to three times, and fails if any is left.

source [file join [file dirname [info script]] common.tcl]

read_tree_database $build_dir/9_5_eco.odb
set_layer_parasitics
set block [ord::get_db_block]

# The nets over a limit by check_antennas, and the pins listed under them
proc over_limit_report {report} {
    if {![check_antennas -report_file $report]} {
        return {}
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    set nets [lsort -unique [lmap {match name} [regexp -all -inline -line {^Net: (\S+)} $text] {set name}]]
    set pins [lsort -unique [lmap {match name} [regexp -all -inline -line {^\s*Pin:\s+(\S+)} $text] {set name}]]
    return [list $nets $pins]
}

# A diode beside the pin alone did not help net39514: the router joined it above Metal2, and the
# ratio on Metal2 rose from 269.22 to 284.57. repair_antennas on the new global route, which in the
# antenna stage's first step put a jumper and a diode on the same net and fixed it, runs here too,
# but only when no net over a limit is a port net: in that step, port nets routed again with it lost
# their ports.
file delete -force $report_dir/antenna_last_drc.rpt
set round 0
while {[llength [set found [over_limit_report $report_dir/antennas_last$round.rpt]]] && $round < 3} {
    lassign $found over_limit pins
    puts "Last antenna round $round: [llength $over_limit] nets over a limit: $over_limit"
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getPlacementStatus]
    }
    remove_fillers
    global_route -start_incremental
    foreach pin $pins {
        if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name] || [set inst [$block findInst $inst_name]] eq "NULL" ||
            [set iterm [$inst findITerm $term_name]] eq "NULL"} {
            error "pin $pin not found"
        }
        add_diode antenna_last_diode [$iterm getNet] {*}[diode_place $iterm]
    }
    join_fences
    global_connect
    # Legalize the new diodes with every other cell locked in place
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            $inst setPlacementStatus [dict get $before [$inst getName]]
        }
    }
    puts "Last antenna round $round: [llength $pins] diodes added"
    foreach name $over_limit {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $report_dir/congestion_antenna_last$round.rpt
    # Jumpers for a run on one layer into the gate, except on port nets
    set ports 0
    foreach name $over_limit {
        incr ports [llength [[$block findNet $name] getBTerms]]
    }
    if {!$ports} {
        repair_antennas $antenna_cell -iterations 3
    }
    check_placement -verbose
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $report_dir/antenna_last_drc.rpt -verbose 1
    incr round
}
if {[check_antennas -report_file $report_dir/antennas_last_final.rpt]} {
    write_db $report_dir/9_6_antenna_failed.odb
    error "check_antennas finds violations after the last repair, see $report_dir/antennas_last_final.rpt"
}

# Count what the router left
set violations 0
if {[file exists $report_dir/antenna_last_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type} [read [open $report_dir/antenna_last_drc.rpt]]]]
}
puts "Router violations: $violations"
if {$violations} {
    error "the router left $violations violations, see $report_dir/antenna_last_drc.rpt"
}

# Check supplies and save
set floating [count_floating_supplies]
if {$floating} {
    error "$floating floating supply pins"
}
write_db $build_dir/9_6_antenna.odb
puts "Wrote $build_dir/9_6_antenna.odb"
