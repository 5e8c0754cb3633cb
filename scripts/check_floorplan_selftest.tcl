# Spoiled placement for the floorplan check

# Read the global placement
read_db $::env(BUILD_DIR)/5_global_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Turn codebook1 so that its pins face away from the scorer
puts "Turning codebook1 to R0"
foreach inst [$block getInsts] {
    if {[string match "*codebook1*" [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}

# Move llr_ready from the east edge to the north edge
puts "Moving llr_ready to the north edge"
foreach bpin [[$block findBTerm llr_ready] getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer 1500000 [expr {[$die yMax] - 800}] 1500200 [$die yMax]
    }
}

# Add a flop without scan
puts "Adding one flop without scan"
set plain [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] spoiled_plain_flop]
$plain setLocation [expr {[$die xMax] / 2}] [expr {[$die yMax] / 2}]
$plain setPlacementStatus PLACED

# Feed the second flop of scan chain 5 from the chain's input port buffer
puts "Breaking scan chain 5"
set chain_input [[$block findBTerm "scan_in\[5\]"] getNet]
foreach iterm [$chain_input getITerms] {
    if {[[$iterm getMTerm] getName] eq "A"} {
        set chain_input [[[$iterm getInst] findITerm X] getNet]
    }
}
foreach iterm [$chain_input getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        set first_flop [$iterm getInst]
    }
}
foreach iterm [[[$first_flop findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
        $iterm connect $chain_input
        break
    }
}

# Leave one input of a spare gate floating
puts "Untying input A of spare_nand2_0"
set spare [$block findInst spare_nand2_0]
$spare setDoNotTouch 0
[$spare findITerm A] disconnect

# Save the spoiled copy
write_db $::env(BUILD_DIR)/check_floorplan_bad.odb
puts "Wrote $::env(BUILD_DIR)/check_floorplan_bad.odb"
