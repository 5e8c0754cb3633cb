# Ledsham-DMAP functional ECO: routing of the touched nets

source [file join [file dirname [info script]] common.tcl]

# Read the placed ECO at both corners
read_tree_database $build_dir/eco_1_place.odb
free_test_controls
set_layer_parasitics
set block [ord::get_db_block]

# Collect the nets whose pins changed
set touched {}
set handle [open $report_dir/eco_touched_nets.txt]
foreach name [split [read $handle] "\n"] {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "touched net $name is not in the database"
    }
    lappend touched $net
}
close $handle

# Drop the nets that the edits left with one pin
# A base driver whose only load moved to a new cone, or a spare's tie cell whose loads were all
# taken, keeps a net that nothing can route, and the detailed router stops on it (DRT-0222).
set routed {}
set dropped 0
foreach net $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend routed $net
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $inst setDoNotTouch $held
    }
    odb::dbNet_destroy $net
    incr dropped
}
set touched $routed
puts "ECO: $dropped nets with one pin dropped"

# Route them by the incremental global routing, as the flow's timing ECO does
# The routing opens on the saved database, and each touched net is marked for it by taking one of
# its load pins off and back on. Opened in the placement stage instead, it stopped with GRT-0228
# (an edge usage of 65535) once that stage had destroyed the nets of the spare flip-flops it took
# over, and a fresh global_route, routing only the nets without wires around all the others, ended
# with congestion.
global_route -start_incremental
foreach net $touched {
    set marker ""
    foreach iterm [$net getITerms] {
        if {$marker eq "" || [$iterm isInputSignal]} {
            set marker $iterm
        }
    }
    set inst [$marker getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $marker disconnect
    $marker connect $net
    $inst setDoNotTouch $held
}
lassign [route_touched_nets $touched eco_route] rerouted violations

# Check supplies and the base, and save
set floating [count_floating_supplies]
if {$floating} {
    error "$floating floating supply pins"
}
check_base_cells $report_dir/eco_base_cells.txt
write_db $build_dir/eco_2_route.odb
puts "Wrote $build_dir/eco_2_route.odb"
