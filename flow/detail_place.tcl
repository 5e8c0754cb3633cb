# Ledsham-DMAP detailed placement

source [file join [file dirname [info script]] common.tcl]

# Read the global placement
read_slow_libraries
read_db $build_dir/5_global_place.odb
read_constraints $project_dir/constraints/dmap_func.sdc
free_test_controls
set_layer_parasitics
set block [ord::get_db_block]

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Repair setup by sizing, swapping and cloning only
# With buffering, repair_timing left chains of up to 45 sg13g2_buf_1 in one spot on a single
# net, and the path lost 2 ns once they were legalized.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -skip_buffering
pull_macro_input_drivers

# Put the buffers that repair added between a monitor stage and its pins into its fence
proc port_buffers {net direction} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match "*_buf_*" [[$inst getMaster] getName]]} {
                continue
            }
            if {($direction eq "load" && [$iterm isInputSignal]) || ($direction eq "driver" && [$iterm isOutputSignal])} {
                lappend found $inst
                foreach other [$inst getITerms] {
                    if {$other ne $iterm && [$other getSigType] in {SIGNAL CLOCK} && [$other getNet] ne "NULL"} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return $found
}
foreach {pattern fence direction} {mon_in* monitor_stage1 load mon_out* monitor_stage2 driver} {
    set group [$block findGroup $fence]
    set added 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        foreach inst [port_buffers [$bterm getNet] $direction] {
            if {[$inst getGroup] eq "NULL"} {
                $group addInst $inst
                incr added
            }
        }
    }
    puts "Fence $fence: $added repair buffers joined"
}

# Legalize the placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the supplies of every placed cell
global_connect
set broken 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $report_dir/grid_placed_$net.rpt} message]} {
        puts "ERROR: $net: $message"
        incr broken
    }
}
set floating [count_floating_supplies]
if {$floating || $broken} {
    error "$floating floating supply pins, $broken unconnected supplies"
}

# Save the placement
write_db $build_dir/6_detail_place.odb
puts "Wrote $build_dir/6_detail_place.odb"
