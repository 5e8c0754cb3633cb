# Layout session at one corner

set script_dir [file dirname [file normalize [info script]]]
set project_dir [file normalize [file join $script_dir ..]]
source [file join $project_dir flow settings.tcl]

# Print the verdict line and leave
proc finish {check failed} {
    set corner [expr {[info exists ::corner] ? " at the $::corner corner" : ""}]
    if {$failed} {
        puts "$check FAIL$corner"
        exit 1
    }
    puts "$check PASS$corner"
    exit 0
}

# Stop on a missing input or object
proc give_up {check message} {
    puts "FAIL  $message"
    finish $check 1
}

# Take a setting from the environment, with its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Take an input file from the environment, relative to the project
proc input_file {check name default} {
    set path [setting $name $default]
    if {[file pathtype $path] ne "absolute"} {
        set path [file join $::project_dir $path]
    }
    if {![file isfile $path] || [file size $path] == 0} {
        give_up $check "$name: $path is missing or empty"
    }
    return [file normalize $path]
}

# Read the layout at one corner with its parasitics
# Only one corner is loaded, because with two the generated and propagated clock
# latencies mix the corners.
proc load_layout {check} {
    global corner layout_name slow_cell_lib fast_cell_lib sram_dir sram_slow_suffix sram_fast_suffix macro_roles platform_dir
    set corner [setting LAYOUT_CORNER slow]
    switch -- $corner {
        slow {
            set cell_lib $slow_cell_lib
            set sram_suffix $sram_slow_suffix
        }
        fast {
            set cell_lib $fast_cell_lib
            set sram_suffix $sram_fast_suffix
        }
        default {
            give_up $check "LAYOUT_CORNER is '$corner', expected slow or fast"
        }
    }
    set odb [input_file $check LAYOUT_ODB build/dmap/final/6_final.odb]
    set sdc [input_file $check LAYOUT_SDC constraints/dmap_func.sdc]
    set parasitics [setting LAYOUT_PARASITICS spef]
    if {$parasitics ni {spef placement global_routing}} {
        give_up $check "LAYOUT_PARASITICS is '$parasitics', expected spef, placement or global_routing"
    }
    if {$parasitics eq "spef"} {
        set spef [input_file $check LAYOUT_SPEF build/dmap/final/6_final.spef]
    }
    set layout_name [file tail $odb]
    if {$parasitics ne "spef"} {
        append layout_name " with $parasitics parasitics"
    }
    puts "Reading $odb at the $corner corner, parasitics from $parasitics"

    # Read the views of one corner
    read_liberty $cell_lib
    foreach master [lsort -unique [lmap role $macro_roles {lindex $role 0}]] {
        read_liberty $sram_dir/lib/$master$sram_suffix
    }
    read_db $odb

    # Read the constraints with the built tree
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} {
        give_up $check "reading $sdc failed: $message"
    }
    puts "Read $sdc"

    # Silence the common-period warning of every cross-clock query
    # The clocks are asynchronous, and each crossing is bounded by a maximum delay instead.
    suppress_message STA 1010

    # Annotate the parasitics
    # The SPEF is read after the SDC, since a load set later is timed wrongly until it is read again.
    switch -- $parasitics {
        spef {
            read_spef $spef
            puts "Read $spef"
        }
        placement {
            source $platform_dir/setRC.tcl
            estimate_parasitics -placement
        }
        global_routing {
            # A database saved by a failed routing keeps guides that the timer can't read, so its
            # segments can be given from write_global_route_segments.
            source $platform_dir/setRC.tcl
            set_routing_layers -signal $::signal_layers -clock $::signal_layers
            set segments [setting LAYOUT_ROUTE_SEGMENTS ""]
            if {$segments ne ""} {
                read_global_route_segments [input_file $check LAYOUT_ROUTE_SEGMENTS $segments]
            }
            if {![grt::have_routes]} {
                give_up $check "$odb holds no global routes that the timer can read"
            }
            estimate_parasitics -global_routing
        }
    }

    # Count the drivers that the parasitics leave out
    # Constant and unloaded nets have none, so the count is reported, not judged.
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        puts "Drivers without parasitics: $unannotated"
    }
}

# Give the clock pin of a register instance
proc register_clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

# Give the pin of a cell by its library pin name
proc cell_pin {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    return ""
}
