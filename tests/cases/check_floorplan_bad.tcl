# Floorplan check on a spoiled placement

# Spoil a copy of the placed design in three ways
read_db $::env(BUILD_DIR)/5_global_place.odb
set block [ord::get_db_block]
puts "Turning codebook1 to R0, so its pins face away from the scorer"
foreach inst [$block getInsts] {
    if {[string match "*codebook1*" [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setOrient R0
        $inst setLocation $x $y
    }
}
puts "Moving llr_ready to the north edge"
set die [$block getDieArea]
foreach bpin [[$block findBTerm llr_ready] getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer 1500000 [expr {[$die yMax] - 800}] 1500200 [$die yMax]
    }
}
puts "Putting one plain flop back"
set plain [[ord::get_db] findMaster sg13g2_dfrbpq_1]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {SCD SCE}} {
                $iterm disconnect
            }
        }
        $inst swapMaster $plain
        break
    }
}
write_db $::env(BUILD_DIR)/check_floorplan_bad.odb
puts "Wrote $::env(BUILD_DIR)/check_floorplan_bad.odb"
