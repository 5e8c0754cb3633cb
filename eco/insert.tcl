# Ledsham-DMAP functional ECO: new logic, spares and scan

source [file join [file dirname [info script]] common.tcl]

# Read the final database of the base at both corners
read_tree_database $::env(ECO_BASE_ODB)
free_test_controls
set_layer_parasitics
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH_TCL)

# Note every cell of the base and its place, the fill aside
set base_cells [dict create]
set handle [open $report_dir/eco_base_cells.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        continue
    }
    dict set base_cells [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $handle

# Take the fill out, so that new cells find room beside their logic
remove_fillers

# Resolve a reference of the patch to a net of the database
set new_cells {}
set touched [dict create]
set tie_count 0
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

# The floorplan put a buffer behind every input port, and the logic hangs on its output.
proc port_signal {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[lindex $loads 0] getMaster] getName]]} {
        return [[[lindex $loads 0] findITerm X] getNet]
    }
    return $net
}

proc reference_net {reference} {
    lassign $reference kind name pin
    switch -- $kind {
        inst {
            set inst [$::block findInst [odb_name $name]]
            if {$inst eq "NULL"} {
                error "no instance $name in the base"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "$name/$pin has no net"
            }
            return $net
        }
        port {
            return [port_signal $name]
        }
        base {
            set net [$::block findNet [odb_name $name]]
            if {$net eq "NULL"} {
                error "no net $name in the base"
            }
            return $net
        }
        new - register {
            set net [$::block findNet [odb_name $name]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block [odb_name $name]]
            }
            return $net
        }
        tie {
            set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set tie [odb::dbInst_create $::block [$::db findMaster $master] eco_tie_$::tie_count]
            set net [odb::dbNet_create $::block eco_tie_net_$::tie_count]
            incr ::tie_count
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            lappend ::new_cells $tie
            return $net
        }
    }
    error "unknown reference $reference"
}

# Create the new registers, first as flip-flops of their own
set scan_flop_master sg13g2_sdfrbpq_1
set registers [dict create]
foreach register $eco_registers {
    lassign $register name instance master clock pins
    lassign $clock clock_kind clock_name
    set clock [list $clock_kind [expr {$clock_kind eq "gate" ? [odb_name $clock_name] : $clock_name}]]
    set flop [odb::dbInst_create $block [$db findMaster $scan_flop_master] [odb_name $instance]]
    [$flop findITerm Q] connect [reference_net [list register $name]]
    foreach entry $pins {
        lassign $entry pin kind value pin_of
        [$flop findITerm $pin] connect [reference_net [list $kind $value $pin_of]]
    }
    dict set registers $name [list $flop $clock]
    lappend new_cells $flop
}

# Copy the cells of the changed cones
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach entry $pins {
        lassign $entry pin kind value pin_of
        [$inst findITerm $pin] connect [reference_net [list $kind $value $pin_of]]
    }
    lappend new_cells $inst
}

# Hang the changed registers on their new cones
foreach entry $eco_reconnect {
    lassign $entry instance pin reference
    set inst [$block findInst [odb_name $instance]]
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [reference_net $reference]
}
puts "ECO: [llength $eco_cells] cells copied, [dict size $registers] new registers, [llength $eco_reconnect] pins reconnected, $tie_count tie cells"

# Find the unused spare gates and flip-flops
# A spare gate is unused while its output has no load. A spare flip-flop is unused while its data
# input hangs on a tie cell.
set spare_equivalents {
    sg13g2_nand2_1 {sg13g2_nand2_1 sg13g2_nand2_2}
    sg13g2_nand2_2 {sg13g2_nand2_2}
    sg13g2_nor2_1 {sg13g2_nor2_1}
    sg13g2_inv_1 {sg13g2_inv_1 sg13g2_inv_2}
    sg13g2_inv_2 {sg13g2_inv_2}
    sg13g2_and2_1 {sg13g2_and2_1}
    sg13g2_or2_1 {sg13g2_or2_1}
    sg13g2_mux2_1 {sg13g2_mux2_1}
    sg13g2_xor2_1 {sg13g2_xor2_1}
    sg13g2_xnor2_1 {sg13g2_xnor2_1}
    sg13g2_buf_2 {sg13g2_buf_2}
}
set spare_gates {}
set spare_flops {}
foreach inst [$block getInsts] {
    if {![string match "spare_*" [$inst getName]] || [string match "spare_tie*" [$inst getName]]} {
        continue
    }
    if {[string match "spare_flop_*" [$inst getName]]} {
        set data [[$inst findITerm D] getNet]
        set tied 0
        foreach iterm [$data getITerms] {
            if {[string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} {
            lappend spare_flops $inst
        }
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        lappend spare_gates $inst
    }
}
puts "Spares free: [llength $spare_gates] gates, [llength $spare_flops] flip-flops"

# Find each new cell's place beside its logic
set position [spread_new_cells $new_cells]

# Move the pins of a new cell onto a spare and drop the new cell
# The spare's inputs leave their tie cells, whose nets are routed again.
proc take_spare {inst spare} {
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            continue
        }
        touch [$iterm getNet]
        $iterm disconnect
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$spare findITerm $pin] connect $net
        touch $net
    }
    odb::dbInst_destroy $inst
}

# Use a spare gate for a new gate where one lies close to its place
set spare_gate_reach [dbu 60.0]
set used_spares {}
set kept_cells {}
foreach inst $new_cells {
    set master [[$inst getMaster] getName]
    if {![dict exists $spare_equivalents $master] || ![dict exists $position [$inst getName]]} {
        lappend kept_cells $inst
        continue
    }
    lassign [dict get $position [$inst getName]] x y
    set best ""
    set best_distance 0
    foreach spare $spare_gates {
        if {[[$spare getMaster] getName] ni [dict get $spare_equivalents $master]} {
            continue
        }
        lassign [inst_centre $spare] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance <= $spare_gate_reach && ($best eq "" || $distance < $best_distance)} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        lappend kept_cells $inst
        continue
    }
    set spare_gates [lsearch -all -inline -not -exact $spare_gates $best]
    lappend used_spares [list [$best getName] [$inst getName] [microns $best_distance]]
    take_spare $inst $best
}
set new_cells $kept_cells

# Use a spare flip-flop for a new register of the same clock where one lies close
# The spare keeps its chain place, and its output net takes the register's name.
set spare_flop_reach [dbu 150.0]
set kept_cells {}
set new_flops {}
foreach inst $new_cells {
    set register ""
    dict for {name entry} $registers {
        if {[lindex $entry 0] eq $inst} {
            set register $name
        }
    }
    if {$register eq ""} {
        lappend kept_cells $inst
        continue
    }
    set clock [lindex [dict get $registers $register] 1]
    lassign [dict get $position [$inst getName]] x y
    set best ""
    set best_distance 0
    foreach spare $spare_flops {
        if {[clock_root [[$spare findITerm CLK] getNet]] ne $clock} {
            continue
        }
        lassign [inst_centre $spare] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance <= $spare_flop_reach && ($best eq "" || $distance < $best_distance)} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        lappend kept_cells $inst
        lappend new_flops [list $inst $register $clock]
        continue
    }
    set spare_flops [lsearch -all -inline -not -exact $spare_flops $best]
    lappend used_spares [list [$best getName] $register [microns $best_distance]]
    set register_net [[$inst findITerm Q] getNet]
    set chain_net [[$best findITerm Q] getNet]
    foreach pin {D RESET_B} {
        set old [[$best findITerm $pin] getNet]
        touch $old
        [$best findITerm $pin] disconnect
        [$best findITerm $pin] connect [[$inst findITerm $pin] getNet]
        touch [[$inst findITerm $pin] getNet]
    }
    foreach iterm [$register_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $chain_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $register_net
    $chain_net rename [odb_name $register]
    touch $chain_net
}
set new_cells $kept_cells

# Read the base's chains: the order of every flop and each chain's length
set chain_of [dict create]
set chain_first [dict create]
set handle [open $::env(ECO_SCAN_ORDER)]
foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 3} {
        lassign $line chain index name
        dict set chain_of [odb_name $name] $chain
        if {$index == 0} {
            dict set chain_first [odb_name $name] 1
        }
    }
}
close $handle
set chain_lines {}
set chain_length [dict create]
set handle [open $::env(ECO_SCAN_REPORT)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)} $line -> chain clock flops first last]} {
        dict set chain_length $chain $flops
        dict set chain_lines $chain [list $clock $first $last]
    }
}
close $handle

# Clock each new flip-flop from the leaf of its neighbours, and splice it into a chain of its clock
# The flop goes in front of the nearest chained flop of that clock whose chain has room, never in
# front of a chain's first. The core chains held 593 or 594 flops, so a patch of a hundred core_clk
# flops fits only if a chain may grow a little past the flow's 600.
set chain_limit [expr {$scan_max_length + 10}]
set placed_flops [dict create]
foreach entry $new_flops {
    lassign $entry inst register clock
    lassign [dict get $position [$inst getName]] x y
    set best_leaf ""
    set best_leaf_distance 0
    set best_link ""
    set best_link_distance 0
    foreach other [$block getInsts] {
        if {![string match "sg13g2_sdf*" [[$other getMaster] getName]] || $other eq $inst ||
            [dict exists $placed_flops [$other getName]] || ![dict exists $base_cells [$other getName]]} {
            continue
        }
        lassign [inst_centre $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best_leaf ne "" && $distance >= $best_leaf_distance && $best_link ne "" && $distance >= $best_link_distance} {
            continue
        }
        set leaf [[$other findITerm CLK] getNet]
        if {[clock_root $leaf] ne $clock} {
            continue
        }
        if {[clock_sinks $leaf] < $clock_cluster_size && ($best_leaf eq "" || $distance < $best_leaf_distance)} {
            set best_leaf $other
            set best_leaf_distance $distance
        }
        set name [$other getName]
        if {[dict exists $chain_of $name] && ![dict exists $chain_first $name] &&
            [dict get $chain_length [dict get $chain_of $name]] < $chain_limit &&
            ($best_link eq "" || $distance < $best_link_distance)} {
            set best_link $other
            set best_link_distance $distance
        }
    }
    if {$best_leaf eq "" || $best_link eq ""} {
        error "no clock leaf with room or no chain of $clock near $register"
    }
    set leaf [[$best_leaf findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SCE] connect [[$best_link findITerm SCE] getNet]
    set scan_net [[$best_link findITerm SCD] getNet]
    [$best_link findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_net
    [$best_link findITerm SCD] connect [[$inst findITerm Q] getNet]
    touch $leaf
    touch $scan_net
    set chain [dict get $chain_of [$best_link getName]]
    dict incr chain_length $chain
    if {[dict get $chain_length $chain] > $chain_limit} {
        error "chain $chain grows to [dict get $chain_length $chain] flops, over $chain_limit"
    }
    dict set placed_flops [$inst getName] [list $register $chain [$best_link getName] [$leaf getName]]
    puts [format "New flop %s: clock leaf %s (%.0f um), chain %d in front of %s (%.0f um)" $register [$leaf getName] \
        [microns $best_leaf_distance] $chain [$best_link getName] [microns $best_link_distance]]
}

# Place and legalize the new cells, with every cell of the base locked
set position [spread_new_cells $new_cells]
legalize_new_cells $new_cells $position
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# Check that no cell of the base moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] && [dict get $base_cells $name] ne [list [$inst getLocation] [$inst getOrient]]} {
        puts "ERROR: base cell $name moved"
        incr moved
    }
}
if {$moved} {
    error "$moved cells of the base moved"
}

# Write the chain report and the ECO report
set handle [open $report_dir/scan_chains.rpt w]
puts $handle [format "%-6s %-10s %7s  %-50s %s" chain clock flops "first flop" "last flop"]
foreach chain [lsort -integer [dict keys $chain_lines]] {
    lassign [dict get $chain_lines $chain] clock first last
    puts $handle [format "%-6d %-10s %7d  %-50s %s" $chain $clock [dict get $chain_length $chain] $first $last]
}
close $handle
set handle [open $report_dir/eco_insert.rpt w]
puts $handle "New cells: [llength $new_cells] placed, [llength $used_spares] spares used"
set masters [dict create]
foreach inst $new_cells {
    dict incr masters [[$inst getMaster] getName]
}
dict for {master count} $masters {
    puts $handle [format "  %-22s %5d" $master $count]
}
puts $handle "\nSpares used (spare, takes, distance in um)"
foreach entry $used_spares {
    puts $handle [format "  %-18s %-50s %6.1f" {*}$entry]
}
puts $handle "\nNew flip-flops (register, chain, in front of, clock leaf)"
dict for {name entry} $placed_flops {
    puts $handle "  [join $entry {  }]"
}
close $handle
set handle [open $report_dir/eco_new_cells.txt w]
foreach inst $new_cells {
    puts $handle [$inst getName]
}
foreach entry $used_spares {
    puts $handle [lindex $entry 0]
}
close $handle
puts "ECO: [llength $new_cells] new cells, [llength $used_spares] spares used, [dict size $placed_flops] new flops chained"

# List the nets to route again and save the placement
set handle [open $report_dir/eco_touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $handle $name
}
close $handle
check_base_cells $report_dir/eco_base_cells.txt
write_db $build_dir/eco_1_place.odb
puts "Wrote $build_dir/eco_1_place.odb"
