# Ledsham-DMAP clock tree

source [file join [file dirname [info script]] common.tcl]

# Read the placement at both corners
read_corner_libraries
read_db $build_dir/6_detail_place.odb
read_constraints $project_dir/constraints/dmap_func.sdc
free_test_controls
set_layer_parasitics
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Build the trees of all six clocks
# Every clock buffer drives at most eight sinks, because the Liberty's fanout limit of 8 binds
# the tree too. Repeaters every 150 um gave a core skew of 0.47 ns at 2.69 ns insertion, against
# 0.60 ns at 2.59 ns with 200 um (the closure run record). The tree's nets keep the default rule, since a non-default rule on them can stop
# repair_timing after the tree on this kit (ODB-0445).
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -repair_clock_nets \
    -apply_ndr none
join_fences
hang_branch_sinks_on_leaves

# Legalize the tree buffers
estimate_parasitics -placement
detailed_placement
check_placement -verbose

# Time the built tree
# The port delays count from the mean clock arrival, so the SDC is read again once the tree is built.
set ::clock_tree_built 1
read_constraints $project_dir/constraints/dmap_func.sdc
free_test_controls
estimate_parasitics -placement
report_clock_trees cts_built

# Move each macro clock pin up the tree until it is no later than the mean of the flops
# The tree builder balances the macro branch against the registers and left some macros
# 0.1 to 0.2 ns after the flops' mean. A pin moves to the input net of the buffer that
# drives it, as long as that net stays within the fanout limit.
set flop_arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![string match "RM_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend flop_arrivals [get_property $pin arrival_max_rise]
    }
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
foreach inst [dict values [find_macros]] {
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![string match "?_CLK" $pin_name]} {
            continue
        }
        set full_name [$inst getName]/$pin_name
        set moves 0
        while {[get_property [get_pins $full_name] arrival_max_rise] > $flop_mean} {
            set driver ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq "" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set upper_net [[[$driver getInst] findITerm A] getNet]
            if {[llength [$upper_net getITerms]] > 8} {
                break
            }
            $iterm disconnect
            $iterm connect $upper_net
            incr moves
            estimate_parasitics -placement
        }
        puts [format "Macro clock %-45s %d levels up, arrival %.3f ns, flop mean %.3f ns" $full_name $moves \
            [get_property [get_pins $full_name] arrival_max_rise] $flop_mean]
    }
}
report_clock_trees cts_macros
report_corner_slacks cts_built

# Repair setup, then hold, at both corners
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -skip_buffering
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -repair_tns $repair_tns_percent
pull_macro_input_drivers
join_fences

# Legalize the repairs
# The mirroring of cells to shorten their wires runs in a stage of its own (cts_mirror.tcl), from a
# database read afresh: run here, after the tree and the repairs in the same session, it ended
# 14 um of HPWL apart in two runs from the same placement at the same thread count, while it gave
# the same result in every run from a database just read (the run record of release 1.4).
detailed_placement
check_placement -verbose

# Check the supplies of the new cells
global_connect
set floating [count_floating_supplies]
if {$floating} {
    error "$floating floating supply pins"
}

# Save the legalized clock tree
write_db $build_dir/7_1_cts.odb
puts "Wrote $build_dir/7_1_cts.odb"
