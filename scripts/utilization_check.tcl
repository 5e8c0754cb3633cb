# Utilization against the floorplan target

source [file join [file dirname [file normalize [info script]]] layout_corner.tcl]
set check "UTILIZATION CHECK"
set tolerance [setting UTILIZATION_TOLERANCE 0.01]
set odb [input_file $check LAYOUT_ODB build/dmap/6_detail_place.odb]
puts "Reading $odb"
read_db $odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Sum the cell and macro area, fill apart
# Fill and decap cells are of class CORE SPACER and are left out, so the final
# database reads the same as the placement.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set spacers [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master getType] eq "CORE_SPACER"} {
        dict incr spacers [$master getName]
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$cells == 0 || $core_area <= 0} {
    give_up $check "$odb holds no placed cells or no core area"
}
if {$macros != [llength $macro_roles]} {
    give_up $check "$macros macros in $odb, expected [llength $macro_roles]"
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Core %.2f x %.2f um, %.0f um2" [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}] $core_area]
puts [format "Cells %d, %.0f um2; macros %d, %.0f um2" $cells $cell_area $macros $macro_area]
if {[dict size $spacers]} {
    puts "Left out: [join [lmap {name count} $spacers {string cat "$count $name"}] {, }]"
}

# Compare the starting figure with the target
set property [odb::dbDoubleProperty_find $block starting_utilization]
set failed 0
if {$property eq "NULL"} {
    puts "FAIL  $odb has no starting_utilization property"
    set failed 1
    set starting_text "missing"
} else {
    set starting [$property getValue]
    set starting_text [format "%.1f%%" [expr {100 * $starting}]]
    set verdict [expr {abs($starting - $target_utilization) <= $tolerance ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "%s  starting utilization %s, target %.0f%% +/- %.0f points" $verdict $starting_text \
        [expr {100 * $target_utilization}] [expr {100 * $tolerance}]]
}
puts [format "INFO  utilization now %.1f%% (cells and macros over the core, fill left out)" [expr {100 * $utilization}]]

# Suggest a row for the pending list
if {$failed} {
    puts "Suggested row for signoff/pending:"
    puts [format "%-25s %s" utilization [format "starting utilization %s in %s against the specification's %.0f%% +/- %.0f points, %.1f%% now" \
        $starting_text [file tail $odb] [expr {100 * $target_utilization}] [expr {100 * $tolerance}] [expr {100 * $utilization}]]]
}
finish $check $failed
