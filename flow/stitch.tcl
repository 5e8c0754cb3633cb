# Ledsham-DMAP scan stitching

# Collect the scan flops of each chain clock
proc domain_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        if {[string match "sg13g2_sdf*" [get_property $cell ref_name]]} {
            lappend flops [sta::sta_to_db_inst $cell]
        }
    }
    return $flops
}

# Order flops along horizontal strips, east and west in turn
proc snake_order {flops strip} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int([microns $y] / $strip)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Return the net on an instance pin, creating one if the pin is free
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Return the net of a port, creating one if it has none
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Put a buffer of its own between a scan port and the chain, beside the pin
# The buffer is placed on the core edge next to the pin, and the detailed placement legalizes it.
proc port_buffer {name direction {logic_net ""}} {
    global port_buffer_cell
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set port_net [port_net $name]
    set inst_name "[regsub -all {[][]} $name _]port_buffer"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] [string trimright $inst_name _]]
    if {$logic_net eq ""} {
        set logic_net [odb::dbNet_create $block "[$inst getName]_net"]
    }
    if {$direction eq "input"} {
        [$inst findITerm A] connect $port_net
        [$inst findITerm X] connect $logic_net
    } else {
        [$inst findITerm A] connect $logic_net
        [$inst findITerm X] connect $port_net
    }
    set core [$block getCoreArea]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $logic_net
}

proc stitch_scan_chains {} {
    global scan_chain_domains scan_strip_height scan_max_length report_dir
    set block [ord::get_db_block]

    # Share out the chain numbers by clock
    set chain 0
    set plan {}
    foreach {clock count} $scan_chain_domains {
        set flops [domain_flops $clock]
        set ordered [snake_order $flops $scan_strip_height]
        set total [llength $ordered]
        for {set part 0} {$part < $count} {incr part} {
            set first [expr {$part * $total / $count}]
            set last [expr {($part + 1) * $total / $count - 1}]
            lappend plan $chain $clock [lrange $ordered $first $last]
            incr chain
        }
    }
    set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
    if {$chain != $ports} {
        error "the chain plan has $chain chains, the design has $ports scan inputs"
    }

    # Check that every scan flop has one chain
    set placed 0
    foreach {chain clock flops} $plan {
        incr placed [llength $flops]
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    if {$placed != $scan_flops} {
        error "$placed of $scan_flops scan flops belong to a chain clock"
    }

    # Connect the scan enable
    set enable [port_buffer scan_en input]
    foreach inst [$block getInsts] {
        if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
            [$inst findITerm SCE] connect $enable
        }
    }

    # Stitch each chain from its input port to its output port
    # A chain never ends on the first stage of a synchronizer, since the output port would then read
    # a possibly metastable flop: such a last flop changes places with the one before it.
    set out [open $report_dir/scan_chains.rpt w]
    puts $out [format "%-6s %-10s %7s  %-50s %s" chain clock flops "first flop" "last flop"]
    foreach {chain clock flops} $plan {
        set end [expr {[llength $flops] - 1}]
        while {$end > 0 && [string match "*stage1_q*" [[lindex $flops $end] getName]]} {
            incr end -1
        }
        if {$end < [llength $flops] - 1} {
            set moved [lindex $flops $end]
            set flops [lreplace $flops $end $end]
            lappend flops $moved
        }
        if {[llength $flops] > $scan_max_length} {
            error "chain $chain on $clock has [llength $flops] flops, over $scan_max_length"
        }
        set previous [port_buffer "scan_in\[$chain\]" input]
        foreach inst $flops {
            [$inst findITerm SCD] connect $previous
            set previous [pin_net $inst Q]
        }

        # Drive the output port from the last flop and drop its tie cell
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set tied [$bterm getNet]
        if {$tied ne "NULL"} {
            $bterm disconnect
            set iterms [$tied getITerms]
            if {[llength $iterms] == 1 && [llength [$tied getBTerms]] == 0 &&
                [string match "sg13g2_tie*" [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
                odb::dbInst_destroy [[lindex $iterms 0] getInst]
                odb::dbNet_destroy $tied
            }
        }
        port_buffer "scan_out\[$chain\]" output $previous
        puts $out [format "%-6d %-10s %7d  %-50s %s" $chain $clock [llength $flops] \
            [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    }
    close $out
    puts "Stitched [expr {[llength $plan] / 3}] chains over $scan_flops scan flops, see $report_dir/scan_chains.rpt"
}
