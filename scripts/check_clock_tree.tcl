# Clock tree check across both levels

# Limits of the Bedstraw-BPF specification, section Clocking
set max_insertion_ns 5.1
set max_skew_ns 0.7

if {[catch {
    source [file join [file dirname [info script]] read_flat.tcl]
    set failures 0

    # Measure arrival at flop and SRAM clock pins
    # Arrivals carry the late derate on the latest pin and the early derate on
    # the earliest, and skew is the spread of the late arrivals, because the
    # derates' own spread is counted in the slack.
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {[llength [all_registers -edge_triggered -clock_pins -fall_clock $clock]]} {
            error "$name has registers on its falling edge, which this check does not measure"
        }
        set sinks [all_registers -edge_triggered -clock_pins -rise_clock $clock]
        if {![llength $sinks]} {
            error "$name reaches no register"
        }
        set earliest ""
        set latest ""
        set least_late ""
        set macro_pins 0
        foreach pin $sinks {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                error "[get_full_name $pin] has no clock arrival"
            }
            if {[string match RM_* [[[$pin instance] cell] name]]} {
                incr macro_pins
            }
            if {$earliest eq "" || $early < [lindex $earliest 0]} {
                set earliest [list $early [get_full_name $pin]]
            }
            if {$latest eq "" || $late > [lindex $latest 0]} {
                set latest [list $late [get_full_name $pin]]
            }
            if {$least_late eq "" || $late < $least_late} {
                set least_late $late
            }
        }
        set skew [expr {[lindex $latest 0] - $least_late}]
        puts [format "RESULT clock %s pins %d macros %d min %.3f max %.3f skew %.3f" $name [llength $sinks] \
            $macro_pins [lindex $earliest 0] [lindex $latest 0] $skew]
        puts "  earliest [lindex $earliest 1]"
        puts "  latest [lindex $latest 1]"
        if {[lindex $latest 0] > $max_insertion_ns} {
            puts [format "FAIL %s insertion delay %.3f ns, limit %.1f ns" $name [lindex $latest 0] $max_insertion_ns]
            incr failures
        }
        if {$skew > $max_skew_ns} {
            puts [format "FAIL %s skew %.3f ns, limit %.1f ns" $name $skew $max_skew_ns]
            incr failures
        }
    }

    # Find the clock-path slew limits
    set sdc [file join $::env(FLAT_OUT) effective.sdc]
    write_sdc $sdc
    set stream [open $sdc]
    set slew_limits {}
    foreach line [split [read $stream] "\n"] {
        if {![string match "set_max_transition*-clock_path*" $line]} {
            continue
        }
        if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)\s+\[get_clocks \{?([^\]\}]+)\}?\]} $line -> limit names]} {
            close $stream
            error "clock-path slew limit not understood: $line"
        }
        foreach clock_name $names {
            dict set slew_limits $clock_name $limit
        }
    }
    close $stream

    # Measure slew at every clock-tree pin
    if {![dict size $slew_limits]} {
        puts "RESULT slew none"
    } else {
        set worst {}
        set over {}
        foreach pin [get_pins -hierarchical *] {
            if {![sta::is_clock $pin] || [get_property $pin is_hierarchical]} {
                continue
            }
            set slew [get_property $pin slew_max]
            foreach clock [get_property $pin clocks] {
                set name [get_name $clock]
                if {![dict exists $slew_limits $name]} {
                    continue
                }
                if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
                    dict set worst $name [list $slew [get_full_name $pin]]
                }
                if {$slew > [dict get $slew_limits $name]} {
                    dict lappend over $name [get_full_name $pin]
                }
            }
        }
        dict for {name limit} $slew_limits {
            if {![dict exists $worst $name]} {
                error "no clock-tree pin of $name found for its slew limit"
            }
            lassign [dict get $worst $name] slew pin
            set count [expr {[dict exists $over $name] ? [llength [dict get $over $name]] : 0}]
            puts [format "RESULT slew %s limit %.3f worst %.3f over %d" $name $limit $slew $count]
            puts "  worst $pin"
            if {$count} {
                puts [format "FAIL %s clock slew over %.3f ns at %d pins, first %s" $name $limit $count \
                    [lindex [dict get $over $name] 0]]
                incr failures
            }
        }
    }

    if {$failures} {
        puts "SESSION FAILED"
    } else {
        puts "SESSION PASSED"
    }
} message]} {
    puts "ERROR $message"
    exit 1
}
