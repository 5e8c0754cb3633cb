# Global-route congestion dump

# Write each gcell's usage over capacity on the signal layers, 2 where a layer overflows, and the macro outlines
set odb_file [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/dmap/8_global_route.odb"}]
set out_file [expr {[info exists ::env(CONGESTION)] ? $::env(CONGESTION) : "build/dmap/reports/congestion_map.txt"}]
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$odb_file holds no global-route gcell grid"
}
set units [$block getDbUnitsPerMicron]
set xs [$grid getGridX]
set ys [$grid getGridY]
set layers [lmap name {Metal2 Metal3 Metal4 Metal5} {$tech findLayer $name}]

# Dump the die, the macros and the gcells
set out [open $out_file w]
set die [$block getDieArea]
puts $out [format "die %.2f %.2f %.2f %.2f" [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
    [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out [format "macro %.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
            [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
}
set over 0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set worst 0.0
        set used 0
        set available 0
        foreach layer $layers {
            set capacity [$grid getCapacity $layer $i $j]
            set usage [$grid getUsage $layer $i $j]
            set used [expr {$used + $usage}]
            set available [expr {$available + $capacity}]
            if {$usage > $capacity} {
                set worst 2.0
            }
        }
        if {$worst > 1.0} {
            incr over
        }
        set ratio [expr {$worst > 1.0 ? $worst : ($available ? double($used) / $available : 0.0)}]
        puts $out [format "gcell %.2f %.2f %.2f %.2f %.3f" [expr {[lindex $xs $i] / double($units)}] \
            [expr {[lindex $ys $j] / double($units)}] [expr {[lindex $xs [expr {$i + 1}]] / double($units)}] \
            [expr {[lindex $ys [expr {$j + 1}]] / double($units)}] $ratio]
    }
}
close $out
puts "Wrote $out_file: [llength $xs] x [llength $ys] gcells, $over over capacity"
