# Timing model against flat timing

set corner $::env(MODEL_CHECK_CORNER)
set side $::env(MODEL_CHECK_SIDE)
set work_dir $::env(MODEL_CHECK_WORK)
set flat_table $work_dir/flat_$corner.txt
set optimistic_limit 0.010
set pessimistic_limit 0.100
set virtual_clock model_check_launch
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

proc stop {message} {
    puts "FAIL: $message"
    puts "MODEL CHECK FAIL $::corner"
    exit 1
}

# Convert a time from the search to ns
proc ns {value} {
    if {![string is double -strict $value] || abs($value) > 1e-6} {
        stop "unreadable or unbounded time $value"
    }
    return [sta::time_sta_ui $value]
}

# Keep the worst value of one arc
proc merge {key value min_max} {
    upvar #0 measured measured
    if {![dict exists $measured $key]} {
        dict set measured $key $value
    } elseif {$min_max eq "max"} {
        dict set measured $key [expr {max($value, [dict get $measured $key])}]
    } else {
        dict set measured $key [expr {min($value, [dict get $measured $key])}]
    }
}

# Measure every port arc of the linked design
# Every data input launches at 0 from a virtual clock and every output is captured by it, so a
# path end gives the setup or hold value at the input against the clock pin, or the delay from
# the input to an output. Clock to output is read from the arrivals at the output port.
proc measure_ports {data_inputs} {
    global virtual_clock measured
    set measured {}
    create_clock -name $virtual_clock -period 1000.0
    set_input_delay 0.0 -clock $virtual_clock $data_inputs
    set_output_delay 0.0 -clock $virtual_clock [all_outputs]

    # Measure the input arcs
    foreach port $data_inputs {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach min_max {max min} {
                set ends [find_timing_paths -${rf}_from $port -path_delay $min_max \
                    -group_path_count 100000 -endpoint_path_count 1]
                foreach end $ends {
                    set arrival [ns [[$end path] arrival]]
                    set target [$end target_clk]
                    if {[$end is_output_delay] || ($target ne "NULL" && [get_name $target] eq $virtual_clock)} {
                        set output [get_full_name [[$end vertex] pin]]
                        set output_rf [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
                        merge "$name|delay to $output|$output_rf|$min_max" $arrival $min_max
                        continue
                    }
                    if {![$end is_check] && ![$end is_path_delay]} {
                        stop "$name: path end of an unexpected kind at [get_full_name [[$end vertex] pin]]"
                    }
                    # Skip a bound to an unclocked pin, such as an antenna diode
                    if {$target eq "NULL"} {
                        incr ::unclocked_ends
                        continue
                    }
                    set clock [get_name $target]
                    set margin [ns [$end margin]]
                    set latency [ns [$end target_clk_delay]]
                    if {$min_max eq "max"} {
                        merge "$name|setup $clock|$rf|max" [expr {$arrival + $margin - $latency}] max
                    } else {
                        merge "$name|hold $clock|$rf|min" [expr {$latency + $margin - $arrival}] max
                    }
                }
            }
        }
    }

    # Measure clock to output at every output
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set ends [find_timing_paths -to $port -path_delay max -unconstrained]
        if {[llength $ends] == 0} {
            continue
        }
        set vertex [[lindex $ends 0] vertex]
        foreach rf {rise fall} {
            foreach min_max {max min} {
                set paths [$vertex path_iterator $rf $min_max]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set tag [$path tag]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark]} {
                        stop "$name: unparsed arrival tag '$tag'"
                    }
                    if {$clock eq $virtual_clock} {
                        continue
                    }
                    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                    set arrival [ns [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
                    merge "$name|clock $clock $edge|$rf|$min_max" $arrival $min_max
                }
                $paths finish
            }
        }
    }
    return $measured
}

# Read the conditions that the model states
set model_lib $::env(MODEL_CHECK_LIB)
set handle [open $model_lib]
set model_text [read $handle]
close $handle
if {![regexp {comment\s*:\s*"[^"]*input transition ([0-9.]+) ns[^"]*"} $model_text -> input_slew]} {
    stop "$model_lib states no input transition in its comment"
}
if {![regexp {library\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $model_text -> library_name]} {
    stop "$model_lib has no library name"
}
puts "Model $model_lib: library $library_name, input transition $input_slew ns"

if {$side eq "flat"} {
    file delete -force $flat_table

    # Read the cells and macros of the corner
    set corner_suffixes {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m40C}
    set sram_suffixes {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m55C}
    set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
    read_liberty $platform_dir/lib/sg13g2_stdcell_${corner}_[dict get $corner_suffixes $corner].lib
    foreach master $::env(MODEL_CHECK_MACROS) {
        read_liberty $sram_dir/lib/${master}_${corner}_[dict get $sram_suffixes $corner].lib
    }

    # Read the final netlist
    read_verilog $::env(MODEL_CHECK_NETLIST)
    link_design dmap

    # Read the hand-off constraints without port delays, drive, load, derates and uncertainty
    # The check sets its own port delays, and the model is written without the rest.
    set replaced {set_input_delay set_output_delay set_driving_cell set_load set_timing_derate set_clock_uncertainty}
    set dropped {}
    foreach command $replaced {
        rename ::$command ::model_check_$command
        proc ::$command {args} "dict lappend ::dropped $command \$args"
    }
    rename ::set_case_analysis ::model_check_set_case_analysis
    proc ::set_case_analysis {value objects} {
        foreach object $objects {
            lappend ::constants [get_full_name $object]
        }
        ::model_check_set_case_analysis $value $objects
    }
    set constants {}

    # Keep the false paths that start at ports, to set them on the model too
    set port_exceptions {}
    foreach command {set_false_path} {
        rename ::$command ::model_check_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set from [lsearch -exact $args -from]
            if {$from >= 0 && [lsearch -regexp $args {^-(to|through|rise_to|fall_to|rise_from|fall_from)$}] < 0} {
                set ports [lmap object [lindex $args [expr {$from + 1}]] {get_full_name $object}]
                if {[llength $ports] && [llength [get_ports -quiet $ports]] == [llength $ports]} {
                    lappend ::port_exceptions [list COMMAND [lreplace $args $from [expr {$from + 1}]] $ports]
                }
            }
            uplevel 1 [linsert $args 0 ::model_check_COMMAND]
        }]
    }
    set failed [catch {read_sdc $::env(MODEL_CHECK_SDC)} message]
    foreach command {set_case_analysis set_false_path} {
        rename ::$command {}
        rename ::model_check_$command ::$command
    }
    foreach command $replaced {
        rename ::$command {}
        rename ::model_check_$command ::$command
    }
    if {$failed} {
        stop "reading $::env(MODEL_CHECK_SDC) failed: $message"
    }
    if {![dict exists $dropped set_load] || [llength [dict get $dropped set_load]] != 1} {
        stop "the hand-off constraints do not set one output load"
    }
    set output_load [lindex [dict get $dropped set_load] 0 0]
    puts "Hand-off constraints read; output load $output_load pF"

    # Set the conditions of the model, then read the parasitics
    # A load that is set after the parasitics is timed wrongly until they are read again.
    set_input_transition $input_slew [all_inputs]
    set_load $output_load [all_outputs]
    read_spef $::env(MODEL_CHECK_SPEF)

    # Record clocks, constant ports and measurements
    set data_inputs {}
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        if {$name in $constants} {
            continue
        }
        lappend data_inputs $port
    }
    set start [clock seconds]
    set unclocked_ends 0
    set measured [measure_ports $data_inputs]
    puts "Skipped $unclocked_ends bounded ends on unclocked pins"
    puts "Measured [dict size $measured] arcs of the flat netlist in [expr {[clock seconds] - $start}] s"
    set handle [open $flat_table w]
    puts $handle [list output_load $output_load]
    puts $handle [list constants $constants]
    foreach exception $port_exceptions {
        puts $handle [list exception {*}$exception]
    }
    foreach clock [all_clocks] {
        if {[get_name $clock] eq $virtual_clock} {
            continue
        }
        puts $handle [list clock [get_name $clock] [get_property $clock period] \
            [lmap source [get_property $clock sources] {get_full_name $source}]]
    }
    dict for {key value} $measured {
        puts $handle [list arc $key $value]
    }
    close $handle
    puts "Wrote $flat_table"
    exit 0
}

# Read the flat measurement
if {![file isfile $flat_table]} {
    stop "no flat measurement at $flat_table"
}
set flat {}
set clocks {}
set port_exceptions {}
set handle [open $flat_table]
while {[gets $handle line] >= 0} {
    switch -- [lindex $line 0] {
        output_load { set output_load [lindex $line 1] }
        constants { set constants [lindex $line 1] }
        exception { lappend port_exceptions [lrange $line 1 end] }
        clock { lappend clocks [lrange $line 1 end] }
        arc { dict set flat [lindex $line 1] [lindex $line 2] }
        default { close $handle; stop "unparsed line in $flat_table: $line" }
    }
}
close $handle
if {![info exists output_load] || ![info exists constants] || [llength $clocks] == 0 || [dict size $flat] == 0} {
    stop "$flat_table is incomplete"
}

# Find the ports of the model
if {![regexp {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $model_text -> cell_name]} {
    stop "$model_lib has no cell"
}
set widths {}
foreach {match type from to} [regexp -all -inline {type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?bit_from\s*:\s*(\d+)\s*;\s*bit_to\s*:\s*(\d+)\s*;} $model_text] {
    dict set widths $type [list $from $to]
}
set declarations {}
set connections {}
foreach {match name type direction} [regexp -all -inline {bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*(\w+)\s*;\s*direction\s*:\s*(\w+)\s*;} $model_text] {
    if {![dict exists $widths $type]} {
        stop "$model_lib: bus $name has no type $type"
    }
    lassign [dict get $widths $type] from to
    lappend declarations "$direction \[$from:$to\] $name;"
    lappend connections ".$name\($name\)"
}
foreach {match name direction} [regexp -all -inline {\n    pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;} $model_text] {
    lappend declarations "$direction $name;"
    lappend connections ".$name\($name\)"
}
if {[llength $connections] == 0} {
    stop "$model_lib: no ports found"
}
puts "Model cell $cell_name with [llength $connections] ports and buses"

# Instantiate the model in a top of its own
set top_file $work_dir/model_top_$corner.v
set handle [open $top_file w]
puts $handle "module model_check_top ([join [lmap connection $connections {regsub {^\.(\w+)\(.*} $connection {\1}}] {, }]);"
foreach declaration $declarations {
    puts $handle "    $declaration"
}
puts $handle "    $cell_name u_model ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_liberty $model_lib
read_verilog $top_file
link_design model_check_top

# Set the clocks and conditions of the flat measurement
foreach clock $clocks {
    lassign $clock name period sources
    create_clock -name $name -period $period [get_ports $sources]
}
set_propagated_clock [all_clocks]
foreach exception $port_exceptions {
    lassign $exception command options ports
    $command {*}$options -from [get_ports $ports]
}
puts "Set [llength $port_exceptions] exceptions from ports as in the hand-off constraints"
set_input_transition $input_slew [all_inputs]
set_load $output_load [all_outputs]
set clock_ports [concat {*}[lmap clock $clocks {lindex $clock 2}]]
set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && $name ni $constants} {
        lappend data_inputs $port
    }
}
set model [measure_ports $data_inputs]
puts "Measured [dict size $model] arcs of the model"

# Compare every arc
# An arc is optimistic where the model asks less setup or hold than the flat netlist, or gives a
# later minimum or an earlier maximum delay.
set rows {}
foreach key [lsort -unique [concat [dict keys $model] [dict keys $flat]]] {
    lassign [split $key |] port arc rf min_max
    set group_name [regsub -all {\[\d+\]} $port {[*]}]
    if {![dict exists $model $key]} {
        fail "$port $arc $rf $min_max: in the flat netlist but not in the model"
        dict lappend rows [list $group_name $arc $rf $min_max] [list 1e9 $port - [dict get $flat $key] - "missing"]
        continue
    }
    if {![dict exists $flat $key]} {
        fail "$port $arc $rf $min_max: in the model but not in the flat netlist"
        dict lappend rows [list $group_name $arc $rf $min_max] [list 1e9 $port [dict get $model $key] - - "unmatched"]
        continue
    }
    set model_value [dict get $model $key]
    set flat_value [dict get $flat $key]
    set difference [expr {$model_value - $flat_value}]
    if {[string match "hold *" $arc] || [string match "setup *" $arc] || $min_max eq "max"} {
        set optimism [expr {-$difference}]
    } else {
        set optimism $difference
    }
    if {$optimism > $optimistic_limit} {
        set verdict optimistic
    } elseif {-$optimism > $pessimistic_limit} {
        set verdict pessimistic
    } else {
        set verdict ok
    }
    set score [expr {max($optimism / $optimistic_limit, -$optimism / $pessimistic_limit)}]
    dict lappend rows [list $group_name $arc $rf $min_max] [list $score $port $model_value $flat_value $difference $verdict]
}

# Print the worst bit of each port or bus and arc
puts ""
puts "Timing model $library_name against flat timing, $corner corner, input transition $input_slew ns, load $output_load pF"
puts "Limits: optimistic by at most [format %.3f $optimistic_limit] ns, pessimistic by at most [format %.3f $pessimistic_limit] ns"
puts [format "%-16s %-26s %-4s %-3s %5s %8s %8s %8s  %s" port arc edge set bits model flat diff verdict]
set failed_rows 0
dict for {group entries} $rows {
    lassign $group name arc rf min_max
    set worst [lindex [lsort -real -decreasing -index 0 $entries] 0]
    lassign $worst score port model_value flat_value difference verdict
    set bad [llength [lsearch -all -not -index 5 $entries ok]]
    if {$bad} {
        incr failed_rows
    }
    set columns [lmap value [list $model_value $flat_value $difference] {
        expr {$value eq "-" ? "-" : [format %.3f $value]}
    }]
    puts [format "%-16s %-26s %-4s %-3s %5d %8s %8s %8s  %s" $name $arc $rf $min_max [llength $entries] {*}$columns \
        [expr {$bad ? "$verdict ($bad bits fail, worst $port)" : $verdict}]]
}
set compared [expr {[dict size $model] + [dict size $flat]}]
puts ""
dict for {group entries} $rows {
    foreach entry $entries {
        if {[lindex $entry 5] ni {ok missing unmatched}} {
            lassign $entry score port model_value flat_value difference verdict
            fail [format "%s %s %s %s %s: model %.3f, flat %.3f ns" $port [lindex $group 1] [lindex $group 2] [lindex $group 3] $verdict $model_value $flat_value]
        }
    }
}
if {$failures} {
    puts "MODEL CHECK FAIL $corner: $failures arcs out of limits or unmatched"
    exit 1
}
puts "MODEL CHECK PASS $corner: [dict size $model] arcs within limits"
exit 0
