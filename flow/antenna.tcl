# Ledsham-DMAP antenna repair with a margin on the routed design
#
# check_antennas passed nets on which the strict antenna check of the GDS found ratios of 200.0 to
# 201.2 against the limit of 200, and repair_antennas -ratio_margin left them alone. This stage reads
# the ratio of every pin from check_antennas -verbose and puts a diode beside each gate or macro pin
# that comes within antenna_ratio_margin of a limit and routes the nets of the new diodes and of the
# pins over a limit again. Each pin still over a limit then gets a diode beside it, and its net is
# routed again, up to three times.

source [file join [file dirname [info script]] common.tcl]

# Read the routing after the timing ECO
set antenna_in $build_dir/9_3_eco.odb
read_tree_database $antenna_in
set_layer_parasitics
set block [ord::get_db_block]

# Read every pin's ratios, in parallel sessions of one thread each
set parts $::env(NUM_CORES)
set logs {}
set script {}
for {set part 0} {$part < $parts} {incr part} {
    set log $report_dir/antenna_ratios_$part.log
    lappend logs $log
    append script "ANTENNA_PART=$part openroad -no_init -threads 1 -exit $project_dir/flow/antenna_ratios.tcl > $log 2>&1 & "
}
append script "wait"
exec env ANTENNA_ODB=$antenna_in ANTENNA_PARTS=$parts bash -c $script

# Each pin within the margin of a required ratio, with its worst share of that ratio
set share_limit [expr {1.0 - $antenna_ratio_margin / 100.0}]
set flagged [dict create]
set checked 0
foreach log $logs {
    set stream [open $log]
    set text [read $stream]
    close $stream
    if {![regexp {Antenna ratios: (\d+) nets checked} $text -> count]} {
        error "antenna ratio session did not finish, see $log"
    }
    incr checked $count
    set pin ""
    set ratio ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
            continue
        }
        if {[regexp {^\s*(?:Partial|Cumulative) (?:side )?area ratio:\s+(\S+)} $line -> ratio]} {
            continue
        }
        if {[regexp {^\s*Required ratio:\s+(\S+)} $line -> required] && $ratio ne "" && $pin ne ""} {
            if {$required > 0 && $ratio >= $required * $share_limit} {
                set share [expr {$ratio / $required}]
                if {![dict exists $flagged $pin] || [dict get $flagged $pin] < $share} {
                    dict set flagged $pin $share
                }
            }
            set ratio ""
        }
    }
}
puts "Antenna ratios: $checked nets read, [dict size $flagged] pins within $antenna_ratio_margin% of a limit"
foreach pin [lsort [dict keys $flagged]] {
    puts [format "  %-60s %5.1f%% of the limit" $pin [expr {100.0 * [dict get $flagged $pin]}]]
}

# The nets that check_antennas finds over a limit, such as a long Metal2 run into a gate whose
# diode the router joined on Metal3 (net39514 after the third ECO round, at 251.8 on Metal2)
proc nets_over_limit {report} {
    if {![check_antennas -report_file $report]} {
        return {}
    }
    set stream [open $report]
    set matches [regexp -all -inline -line {^Net: (\S+)} [read $stream]]
    close $stream
    return [lsort -unique [lmap {match name} $matches {set name}]]
}
set over_limit [nets_over_limit $report_dir/antennas_antenna_start.rpt]
puts "Antenna: [llength $over_limit] nets over a limit: $over_limit"

# Put a diode beside each of those pins
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental
set touched {}
foreach pin [dict keys $flagged] {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
        error "can't read the pin name $pin"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $term_name]] eq "NULL"} {
        error "pin $pin not found"
    }
    set net [$iterm getNet]
    add_diode antenna_margin_diode $net {*}[diode_place $iterm]
    dict set touched [$net getName] $net
}
foreach name $over_limit {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name not found"
    }
    dict set touched $name $net
}
join_fences
global_connect

# Legalize the diodes with every other cell locked in place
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
check_placement -verbose

# Route the nets of the new diodes again, and fill the rows
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Antenna margin: [dict size $flagged] diodes added, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_antenna.rpt

# No repair_antennas between the global and the detailed routing here: with it, 15 of the port nets
# routed again came out of detailed routing without their port (mon_in[91] joined its diode and
# gate but not its pin on the north edge), and the sign-off command found them open. The nets over
# a limit get their diodes in the loop below.
check_placement -verbose
filler_placement $fill_cells
global_connect
detailed_route -output_drc $report_dir/antenna_drc.rpt -verbose 1

# Give each pin still over a limit a diode beside it and route its net again
# The detailed routes of the step above can move a net that had no diode over a limit
# (lane_data0[21], at 222.97 on Metal5). With repair_antennas run between its global and detailed
# routing, that net kept the same ratios through three rounds, its diodes not counted; in a trial on
# the third ECO round's database without it, the net's new diode was joined on Metal3.
set round 0
while {[llength [set over_limit [nets_over_limit $report_dir/antennas_round$round.rpt]]] && $round < 3} {
    puts "Antenna round $round: [llength $over_limit] nets over a limit: $over_limit"
    set stream [open $report_dir/antennas_round$round.rpt]
    set pins [lsort -unique [lmap {match name} [regexp -all -inline -line {^\s*Pin:\s+(\S+)} [read $stream]] {set name}]]
    close $stream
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
        add_diode antenna_margin_diode [$iterm getNet] {*}[diode_place $iterm]
    }
    join_fences
    global_connect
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
    puts "Antenna round $round: [llength $pins] diodes added"
    foreach name $over_limit {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $report_dir/congestion_antenna$round.rpt
    check_placement -verbose
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $report_dir/antenna_drc.rpt -verbose 1
    incr round
}
if {[check_antennas -report_file $report_dir/antennas_final.rpt]} {
    write_db $report_dir/9_4_antenna_failed.odb
    error "check_antennas finds violations after the repair, see $report_dir/antennas_final.rpt"
}

# Count what the router left
set violations 0
if {[file exists $report_dir/antenna_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type} [read [open $report_dir/antenna_drc.rpt]]]]
}
puts "Router violations: $violations"

# Check supplies and save
set floating [count_floating_supplies]
if {$floating} {
    error "$floating floating supply pins"
}
write_db $build_dir/9_4_antenna.odb
puts "Wrote $build_dir/9_4_antenna.odb"
