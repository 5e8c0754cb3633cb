# Ledsham-DMAP synthesis

# Map with the project's ABC script
# ORFS takes the ABC script from its own folder, so the stock synthesis is run with the script's
# name changed in abc_args as soon as the preamble sets it. The project's script buffers and sizes
# against pin loads only (no -c), because the Liberty's wire-load model for the block's area puts
# 44 fF on a net of fanout 1, and ABC answered it with about 49,000 buffers that the floorplan removed.
set project_abc_script [file join [file dirname [file normalize [info script]]] abc_area.script]
proc use_project_abc_script {args} {
    set index [lsearch -exact $::abc_args -script]
    if {$index < 0} {
        error "abc_args has no -script to replace: $::abc_args"
    }
    if {[lindex $::abc_args $index+1] ne $::project_abc_script} {
        lset ::abc_args $index+1 $::project_abc_script
        puts "ABC script: $::project_abc_script"
    }
}
trace add variable ::abc_args write use_project_abc_script

source $::env(SCRIPTS_DIR)/synth.tcl
