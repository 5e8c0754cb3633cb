# Ledsham-DMAP hand-off views

source [file join [file dirname [info script]] common.tcl]

# Read one corner
# Each corner's timing model is written in a session of its own: with several corners loaded,
# the fast model would get the slow corner's clock-to-output delays.
set corner $::env(VIEW_CORNER)
set suffixes {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m40C}
set sram_suffixes {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m55C}
if {![dict exists $suffixes $corner]} {
    error "no corner $corner; use slow, typ or fast"
}
read_liberty $platform_dir/lib/sg13g2_stdcell_${corner}_[dict get $suffixes $corner].lib
foreach master [lsort -unique [lmap role $macro_roles {lindex $role 0}]] {
    read_liberty $sram_dir/lib/${master}_${corner}_[dict get $sram_suffixes $corner].lib
}
set final_dir $build_dir/final
read_db $final_dir/6_final.odb
read_spef $final_dir/6_final.spef
set ::clock_tree_built 1
read_constraints $project_dir/constraints/dmap_func.sdc

# Write the timing model of this corner
set views_dir $build_dir/views
file mkdir $views_dir
write_timing_model -library_name dmap_$corner $views_dir/dmap_$corner.lib
puts "Wrote $views_dir/dmap_$corner.lib"

# Write the abstract, netlist and constraints once
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/dmap.lef
    write_verilog $views_dir/dmap.v
    file copy -force $final_dir/6_final.spef $views_dir/dmap.spef
    write_sdc -no_timestamp $views_dir/dmap_func.sdc
    puts "Wrote the abstract, netlist, parasitics and constraints to $views_dir"
}
