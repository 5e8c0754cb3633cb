# Clock insertion delay and skew

source [file join [file dirname [file normalize [info script]]] layout_corner.tcl]
set check "CLOCK TREE REPORT"
set insertion_limit [setting CLOCK_INSERTION_LIMIT 2.7]
set core_skew_limit [setting CLOCK_CORE_SKEW_LIMIT 0.6]

# Hold reg_clk to the lanes' skew limit
# The specification gives reg_clk no skew figure of its own.
set skew_limit [setting CLOCK_SKEW_LIMIT 0.5]
load_layout $check

# Find the macros and their clock pins
set macro_masters [lsort -unique [lmap role $macro_roles {lindex $role 0}]]
set macro_pins {}
set macro_count 0
foreach master $macro_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
        incr macro_count
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                lappend macro_pins [get_full_name $pin]
            }
        }
    }
}
puts "Macros: $macro_count with [llength $macro_pins] clock pins"
if {$macro_count != [llength $macro_roles] || [llength $macro_pins] < $macro_count} {
    give_up $check "expected [llength $macro_roles] macros with a clock pin each, found $macro_count with [llength $macro_pins]"
}

# Collect the late arrival at every sink of every clock
# Clock gates are no sinks: all_registers gives the flops behind them and leaves the gates out.
set clocks {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 reg_clk}
set failed 0
set arrivals [dict create]
array set clocked {}
foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        give_up $check "clock $clock is not defined"
    }
    set flops {}
    set macros {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set name [get_full_name $pin]
        set clocked($name) $clock
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            puts "FAIL  $name of $clock has no arrival"
            incr failed
            continue
        }
        if {$name in $macro_pins} {
            lappend macros [list $name $arrival]
        } else {
            lappend flops [list $name $arrival]
        }
    }
    if {[llength $flops] == 0} {
        give_up $check "clock $clock reaches no flop"
    }
    dict set arrivals $clock flops [lsort -real -index 1 $flops]
    dict set arrivals $clock macros [lsort -real -index 1 $macros]
}

# Check that every register clock pin has a clock
set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {![info exists clocked([get_full_name $pin])]} {
        if {$unclocked < 10} {
            puts "FAIL  [get_full_name $pin] has no clock"
        }
        incr unclocked
    }
}
puts "Register clock pins without a clock: $unclocked"
incr failed $unclocked

# Check that every macro clock pin is on a tree
foreach pin $macro_pins {
    if {![info exists clocked($pin)]} {
        puts "FAIL  macro clock pin $pin is on no clock"
        incr failed
    }
}

# Judge each clock over all its sinks
set worst_insertion {-1e9 ""}
set worst_skew {-1e9 "" 0}
set table [format "%-10s %6s %7s %8s %10s %10s %6s %8s %11s  %s" clock flops macros earliest "flop mean" insertion late skew "skew limit" verdict]
foreach clock $clocks {
    set flops [dict get $arrivals $clock flops]
    set macros [dict get $arrivals $clock macros]
    set flop_times [lmap sink $flops {lindex $sink 1}]
    set all_times [lsort -real [concat $flop_times [lmap sink $macros {lindex $sink 1}]]]
    set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
    set earliest [lindex $all_times 0]
    set latest [lindex $all_times end]
    set skew [expr {$latest - $earliest}]
    set late [llength [lmap time $all_times {if {$time <= $insertion_limit} continue; set time}]]
    set limit [expr {$clock eq "core_clk" ? $core_skew_limit : $skew_limit}]
    set faults {}
    if {$latest > $insertion_limit} {
        lappend faults "insertion over $insertion_limit ns"
    }
    if {$skew > $limit} {
        lappend faults "skew over $limit ns"
    }
    if {$latest > [lindex $worst_insertion 0]} {
        set worst_insertion [list $latest $clock]
    }
    if {$skew - $limit > [lindex $worst_skew 0] - [lindex $worst_skew 2]} {
        set worst_skew [list $skew $clock $limit]
    }
    set verdict [expr {[llength $faults] ? "FAIL [join $faults {, }]" : "PASS"}]
    if {[llength $faults]} {
        incr failed
    }
    append table "\n" [format "%-10s %6d %7d %8.3f %10.3f %10.3f %6d %8.3f %11.1f  %s" $clock [llength $flops] [llength $macros] \
        $earliest $mean $latest $late $skew $limit $verdict]
    dict set arrivals $clock mean $mean
    dict set arrivals $clock flop_latest [lindex $flop_times end]
}
puts "\nClock trees at the $corner corner, late rise arrival at every sink (ns), insertion limit $insertion_limit ns"
puts "The column late counts the sinks after the insertion limit."
puts $table

# Name the earliest and latest sink of each clock
puts "\nEarliest and latest sinks at the $corner corner"
foreach clock $clocks {
    set sinks [lsort -real -index 1 [concat [dict get $arrivals $clock flops] [dict get $arrivals $clock macros]]]
    puts [format "%-10s earliest %8.3f  %s" $clock [lindex $sinks 0 1] [lindex $sinks 0 0]]
    puts [format "%-10s latest   %8.3f  %s" $clock [lindex $sinks end 1] [lindex $sinks end 0]]
}

# Compare the macros with their flops
# A macro clock pin may come before the flops of its clock, never after the latest of them.
puts "\nMacro clock pins at the $corner corner against the flops of their clock (ns)"
puts [format "%-52s %-9s %8s %10s %12s  %s" pin clock arrival "flop mean" "flop latest" verdict]
set macro_rows 0
foreach clock $clocks {
    set mean [dict get $arrivals $clock mean]
    set flop_latest [dict get $arrivals $clock flop_latest]
    foreach sink [dict get $arrivals $clock macros] {
        lassign $sink name arrival
        set verdict [format "%+.3f from the mean, PASS" [expr {$arrival - $mean}]]
        if {$arrival > $flop_latest} {
            set verdict [format "%+.3f from the mean, FAIL after the latest flop" [expr {$arrival - $mean}]]
            incr failed
        }
        puts [format "%-52s %-9s %8.3f %10.3f %12.3f  %s" $name $clock $arrival $mean $flop_latest $verdict]
        incr macro_rows
    }
}
if {$macro_rows != [llength $macro_pins]} {
    puts "FAIL  [llength $macro_pins] macro clock pins, $macro_rows on a tree"
    incr failed
}
puts ""
foreach line [split $table "\n"] {
    if {[string match "*FAIL*" $line]} {
        puts "FAIL  [string trim $line]"
    }
}

# Suggest rows for the pending list
if {[lindex $worst_insertion 0] > $insertion_limit} {
    puts "Suggested row for signoff/pending:"
    puts [format "%-25s %s" clock_insertion_delay [format "%s insertion delay %.3f ns at the %s corner on %s, against the specification's %s ns" \
        [lindex $worst_insertion 1] [lindex $worst_insertion 0] $corner $layout_name $insertion_limit]]
}
if {[lindex $worst_skew 0] > [lindex $worst_skew 2]} {
    puts "Suggested row for signoff/pending:"
    puts [format "%-25s %s" clock_skew [format "%s skew %.3f ns over all its sinks at the %s corner on %s, against the specification's %s ns" \
        [lindex $worst_skew 1] [lindex $worst_skew 0] $corner $layout_name [lindex $worst_skew 2]]]
}
finish $check $failed
