# Instance outlines of a saved database, for the layout picture
# Usage: DATABASE=... OUTLINES=... openroad -no_init -exit scripts/layout_picture.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(OUTLINES) w]

# Write the die, then one line per instance
set die [$block getDieArea]
puts $out [format "die %.2f %.2f %.2f %.2f" \
    [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    if {[regexp {^spare_([a-z0-9]+)_\d+$} [$inst getName] -> spare_kind] && $spare_kind ni {tielo tiehi}} {
        set kind spare
    }
    puts $out [format "%s %.2f %.2f %.2f %.2f %s" $kind \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getName]]
}

# Write the spare cell rule that the placement recorded
set rule [odb::dbStringProperty_find $block spare_rule]
if {$rule ne "NULL"} {
    puts $out "rule [$rule getValue]"
}
close $out
