# Ledsham-DMAP power grid

source [file join [file dirname [info script]] common.tcl]

# Read the scan netlist
read_slow_libraries
read_db $build_dir/3_scan.odb
set block [ord::get_db_block]

# Connect the cell and SRAM supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Metal1 rails under the rows join TopMetal1 straps north-south, which are the block's supply pins.
# TopMetal2 belongs to the chip and stays empty.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $supply_pin_layer -width $supply_pin_width -pitch $supply_pin_pitch \
    -spacing [expr {$supply_pin_pitch / 2 - $supply_pin_width}] -offset [expr {$supply_pin_pitch / 4}]
add_pdn_connect -grid core_grid -layers [list Metal1 $supply_pin_layer]

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
# The straps stay over the macros. Across the whole core they made pdngen run for over ten
# minutes without finishing, and over the cell rows they would only take signal tracks.
# VDD! covers the pin side of a macro and VDDARRAY! the array side, 19 um of it on a 64x64,
# so a VDD strap every 20.16 um, 6 um from either edge, lands on both in R0 and in MX.
set sram_masters [lsort -unique [lmap role $macro_roles {lindex $role 0}]]
define_pdn_grid -name sram_grid -macro -cells $sram_masters -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram_grid -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset
add_pdn_connect -grid sram_grid -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram_grid -layers [list $strap_layer $supply_pin_layer]

pdngen

# Check every supply pin and both nets
set floating [count_floating_supplies]
puts "Supply pins without a net: $floating"
set broken 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt} message]} {
        puts "ERROR: $net: $message"
        incr broken
    }
}
foreach role $macro_roles {
    set inst [dict get [find_macros] [lindex $role 2]]
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set vias 0
        set net [$iterm getNet]
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                if {[[$via getBottomLayer] getName] eq "Metal4"} {
                    set pin_box [$inst getBBox]
                    if {[$shape xMin] >= [$pin_box xMin] && [$shape xMax] <= [$pin_box xMax] &&
                        [$shape yMin] >= [$pin_box yMin] && [$shape yMax] <= [$pin_box yMax]} {
                        incr vias
                    }
                }
            }
        }
        puts [format "Supply %-12s %-10s %4d vias from Metal5" [lindex $role 2] [[$iterm getMTerm] getName] $vias]
        if {$vias == 0} {
            puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] reaches no strap"
            incr broken
        }
    }
}
if {$floating || $broken} {
    error "$floating floating supply pins, $broken unconnected supplies"
}

# Save the grid
write_db $build_dir/4_grid.odb
puts "Wrote $build_dir/4_grid.odb"
