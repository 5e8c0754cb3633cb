# Ledsham-DMAP global placement

source [file join [file dirname [info script]] common.tcl]

# Read the grid
read_slow_libraries
read_db $build_dir/4_grid.odb
read_constraints $project_dir/constraints/dmap_func.sdc
set_layer_parasitics
set block [ord::get_db_block]

# Derate the routing layers for the placement congestion estimate
set_global_routing_layer_adjustment $signal_layers 0.3

# Place the cells, the monitor stages inside their fences
global_placement -density $place_density -routability_driven -timing_driven -pad_left 1 -pad_right 1

# Move each macro's read-data capture flops to its pin edge
# The timing-driven placer pulls a capture flop towards the logic it feeds, up to 800 um from the
# macro, and the macro's output pin then drives a wire over its 64 fF limit. Beside the pin, the
# flop's own output takes the long wire, which repair can buffer.
set moved 0
foreach inst [dict values [find_macros]] {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
            continue
        }
        set flop [[lindex $loads 0] getInst]
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
        if {([$pin yMin] + [$pin yMax]) / 2 < ([$box yMin] + [$box yMax]) / 2} {
            set y [expr {[$box yMin] - [dbu $macro_halo] - [[$flop getMaster] getHeight]}]
        } else {
            set y [expr {[$box yMax] + [dbu $macro_halo]}]
        }
        $flop setLocation $x $y
        incr moved
    }
}
puts "Capture flops moved to their macro's pin edge: $moved"

# Put the register port's capture flops beside the held flops they sample
# Placed by their loads, the core-side flops of the held address and data spread over the core, and
# their bits arrived up to 1.955 ns apart against the 1.0 ns skew limit of a crossing bus.
set held [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] &&
        [regexp {^u_reg_port\.held_(we|addr|wdata)_q(\[\d+\])?\$} [string map {\\ {}} [$inst getName]] -> field bit]} {
        dict set held $field$bit $inst
    }
}
set clustered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] &&
        [regexp {^u_reg_port\.core_(we|addr|wdata)(\[\d+\])?\$} [string map {\\ {}} [$inst getName]] -> field bit] &&
        [dict exists $held $field$bit]} {
        lassign [[dict get $held $field$bit] getLocation] x y
        $inst setLocation $x [expr {$y + [dbu $row_height]}]
        incr clustered
    }
}
if {$clustered != 25} {
    error "found $clustered register-port capture flops beside their held flops, expected 25"
}
puts "Register-port capture flops beside their held flops: $clustered"

# Stitch the scan chains by location
source $project_dir/flow/stitch.tcl
stitch_scan_chains

# Share the tie cells between neighbouring pins
# The floorplan gives every tied pin a tie cell of its own, 9,500 of them and most on the reset pins
# of flops without a reset, and repair_tie_fanout -max_fanout leaves them single. Ties of one kind
# whose loads lie in one square of the share grid are merged, up to the fanout limit. Ties in the
# monitor fences keep their own.
set buckets [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match "sg13g2_tie*" $master] || [$inst getGroup] ne "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set key [list $master [expr {int([microns $x] / $tie_share_distance)}] [expr {int([microns $y] / $tie_share_distance)}]]
    dict lappend buckets $key $inst
}
set ties_before 0
set ties_removed 0
dict for {key insts} $buckets {
    incr ties_before [llength $insts]
    set keeper ""
    set loads 0
    foreach inst $insts {
        set driver [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
        set net [$driver getNet]
        set moved [lsearch -all -inline -not -exact [$net getITerms] $driver]
        if {$keeper eq "" || $loads + [llength $moved] > $tie_fanout} {
            set keeper $net
            set loads [llength $moved]
            continue
        }
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $keeper
        }
        incr loads [llength $moved]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ties_removed
    }
}
puts "Tie cells: $ties_before shared out, $ties_removed removed"

# Check that every endpoint is timed
estimate_parasitics -placement
check_constraints
report_worst_slack -max
report_tns

# Save the placement
write_db $build_dir/5_global_place.odb
puts "Wrote $build_dir/5_global_place.odb"
