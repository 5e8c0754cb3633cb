# Spoiled layouts for the layout checks

set source_odb [file normalize $::env(SPOIL_ODB)]
set out_dir [file normalize $::env(SPOIL_DIR)]
file mkdir $out_dir
read_db $source_odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
puts "Spoiling copies of $source_odb"

# Find the first flop whose name, without escapes, matches a pattern
proc find_flop {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
            return $inst
        }
    }
    error "no flop matches $pattern"
}

# Move an instance to the corner of the core farthest from it
proc move_away {inst} {
    global core margin
    lassign [$inst getLocation] x y
    set best {}
    set distance -1
    foreach corner_x [list [expr {[$core xMin] + $margin}] [expr {[$core xMax] - $margin}]] {
        foreach corner_y [list [expr {[$core yMin] + $margin}] [expr {[$core yMax] - $margin}]] {
            set length [expr {abs($corner_x - $x) + abs($corner_y - $y)}]
            if {$length > $distance} {
                set distance $length
                set best [list $corner_x $corner_y]
            }
        }
    }
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$best
    puts [format "Moved %s by %.0f um" [$inst getName] [expr {double($distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
    return [list $x $y]
}

# Change the starting utilization
set property [odb::dbDoubleProperty_find $block starting_utilization]
if {$property eq "NULL"} {
    error "$source_odb has no starting_utilization property"
}
set starting [$property getValue]
$property setValue 0.45
write_db $out_dir/utilization_45.odb
puts "Wrote $out_dir/utilization_45.odb with a starting utilization of 45%"

# Drop the property
odb::dbProperty_destroy $property
write_db $out_dir/utilization_missing.odb
puts "Wrote $out_dir/utilization_missing.odb without the property"
odb::dbDoubleProperty_create $block starting_utilization $starting

# Lengthen one write pointer bit of lane 0
set pointer [find_flop {u_lane_buffer0.write_gray_q\[2\]*}]
set home [move_away $pointer]
write_db $out_dir/gray_moved.odb
puts "Wrote $out_dir/gray_moved.odb"
$pointer setLocation {*}$home

# Move one core_clk sink away from its tree
set sink [find_flop {u_symbol_scorer.eval_q*}]
move_away $sink
write_db $out_dir/clock_moved.odb
puts "Wrote $out_dir/clock_moved.odb"
set out [open $out_dir/clock_moved.txt w]
puts $out [string map {\\ {}} [$sink getName]]
close $out
