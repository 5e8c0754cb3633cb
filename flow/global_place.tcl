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

# Cells that feed one instance only
# The driver of each input net that reaches nothing else, down to the given depth: tie cells and
# the gates of a register's data input. Registers, macros and the port buffers, whose input is a
# port, stay where they are.
proc private_fanin {inst depth} {
    set found {}
    if {$depth == 0} {
        return $found
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
            continue
        }
        foreach other [$net getITerms] {
            if {$other eq $iterm || ![$other isOutputSignal]} {
                continue
            }
            set driver [$other getInst]
            if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
                continue
            }
            set at_port 0
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]} {
                    set at_port 1
                }
            }
            if {!$at_port} {
                lappend found $driver {*}[private_fanin $driver [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

# Move an instance and the cells that feed it only
proc move_with_fanin {inst x y} {
    foreach cell [private_fanin $inst 2] {
        $cell setLocation $x $y
    }
    $inst setLocation $x $y
}

# Move each macro's read-data capture flops to its pin edge
# The timing-driven placer pulls a capture flop towards the logic it feeds, up to 800 um from the
# macro, and the macro's output pin then drives a wire over its 64 fF limit. Beside the pin, the
# flop's own output takes the long wire, which repair can buffer. The flop's tie cells go with it.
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
        move_with_fanin $flop $x $y
        incr moved
    }
}
puts "Capture flops moved to their macro's pin edge: $moved"

# Put each held register of the register port beside the core-side flop that captures it
# The placer puts the held flops at the register port's pins on the west edge and the capture flops
# and their load-enable gates beside the register decode, 1,300 um east. Held there, the crossing
# paths ran through that distance and their bits arrived up to 1.955 ns apart, against the 1.0 ns
# skew limit of a crossing bus; captured at the west edge, the address lost 0.086 ns of setup into
# the read-data decode (the closure run record). A held flop and the gates of its load enable
# move beside its capture flop: the crossing stays short and the core side stays beside its loads,
# and the long wire falls to reg_clk's side, from the port to the held flop, inside a 40 ns period.
set held [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] &&
        [regexp {^u_reg_port\.held_(we|addr|wdata)_q(\[\d+\])?\$} [string map {\\ {}} [$inst getName]] -> field bit]} {
        dict set held $field$bit $inst
    }
}
set captures [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] &&
        [regexp {^u_reg_port\.core_(we|addr|wdata)(\[\d+\])?\$} [string map {\\ {}} [$inst getName]] -> field bit] &&
        [dict exists $held $field$bit]} {
        dict set captures $field$bit $inst
    }
}

# Take out the placer's buffers between the held and the capture flops
# The timing-driven placer keeps the buffers of its last repair, and those on a held flop's
# output and in front of a capture gate were placed for the held flop's first place at the west
# edge. Left there, eleven bits of the moved held data ran west and back through them, with
# 1.154 ns of skew (the second closure pass). Detailed placement buffers these nets again.
proc buffer_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]] &&
            [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend found $inst {*}[buffer_loads [[$inst findITerm X] getNet]]
        }
    }
    return $found
}
proc buffer_drivers {inst depth} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        foreach other [$net getITerms] {
            set driver [$other getInst]
            if {![$other isOutputSignal] || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
                continue
            }
            if {[string match "sg13g2_buf_*" [[$driver getMaster] getName]] && [$driver getPlacementStatus] ni {FIRM LOCKED COVER}} {
                lappend found $driver {*}[buffer_drivers $driver $depth]
            } elseif {$depth > 1 && [llength [$net getITerms]] == 2} {
                lappend found {*}[buffer_drivers $driver [expr {$depth - 1}]]
            }
        }
    }
    return $found
}
# Cells on the paths from a held flop to its capture flop, shared ones included
proc cone_cells {inst direction depth} {
    set found {}
    if {$depth == 0} {
        return $found
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        if {($direction eq "back" && ![$iterm isInputSignal]) || ($direction eq "forward" && ![$iterm isOutputSignal])} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [[$cell getMaster] isSequential] || [[$cell getMaster] isBlock] ||
                ($direction eq "back" && ![$other isOutputSignal]) || ($direction eq "forward" && ![$other isInputSignal])} {
                continue
            }
            set next [expr {[string match "sg13g2_buf_*" [[$cell getMaster] getName]] ? $depth : $depth - 1}]
            lappend found $cell {*}[cone_cells $cell $direction $next]
        }
    }
    set unique [dict create]
    foreach cell $found {
        dict set unique $cell 1
    }
    return [dict keys $unique]
}
proc crossing_cells {source sink} {
    set forward [cone_cells $source forward 3]
    set crossing {}
    foreach cell [cone_cells $sink back 3] {
        if {$cell in $forward} {
            lappend crossing $cell
        }
    }
    return $crossing
}
set stale {}
dict for {key capture} $captures {
    lappend stale {*}[buffer_loads [[[dict get $held $key] findITerm Q] getNet]] {*}[buffer_drivers $capture 2]
    foreach cell [crossing_cells [dict get $held $key] $capture] {
        if {[string match "sg13g2_buf_*" [[$cell getMaster] getName]] && [$cell getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend stale $cell
        }
    }
}
set stale [lsort -unique [lmap inst $stale {$inst getName}]]
if {[llength $stale]} {
    remove_buffers {*}$stale
}
puts "Placer buffers removed between the held and the capture flops: [llength $stale]"

# Gather each capture flop's gates and put its held flop beside it
set clustered 0
dict for {key capture} $captures {
    lassign [$capture getLocation] x y
    move_with_fanin $capture $x $y
    foreach cell [crossing_cells [dict get $held $key] $capture] {
        $cell setLocation $x $y
    }
    move_with_fanin [dict get $held $key] $x [expr {$y + [dbu $row_height]}]
    incr clustered
}
if {$clustered != 25} {
    error "found $clustered held register-port flops with a capture flop, expected 25"
}
puts "Held register-port flops beside their capture flops: $clustered"

# Spread the spare cells, whose flops the stitching then takes into the chains
source $project_dir/flow/spare.tcl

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
