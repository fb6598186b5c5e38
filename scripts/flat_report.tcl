# Flat timing report by clock, instance and partition port

# Partition port groups, first match wins
set port_groups {
    pix {pix_*} fmw {fmw_*} fmr {fmr_*} fetch {fetch_*} load {load_*} plane {plane_*} frame {frame_*}
    wr_idle {wr_idle} err_in {err_in*} err_out {err_out*} scan {scan_in* scan_out*}
    scan_control {scan_en scan_mode} rst_n {rst_n} first_partition {first_partition}
}

proc group_of {port} {
    foreach {group patterns} $::port_groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $group
            }
        }
    }
    error "partition port $port is in no group"
}

# Read a pin's arrival or slack, empty where the pin has none
proc pin_value {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

proc worst_of {values side} {
    set values [lsearch -all -inline -not $values ""]
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::$side {*}$values]
}

# Find the register clock pin that launches a path
proc launch_clock_pin {path} {
    set pins [lreverse [$path pins]]
    set previous ""
    foreach pin $pins {
        if {![sta::is_clock $pin]} {
            return $previous
        }
        set previous $pin
    }
    return ""
}

proc figure {value} {
    if {$value eq ""} {
        return none
    }
    return [format %.3f $value]
}

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

if {[catch {
    source [file join [file dirname [info script]] read_flat.tcl]
    set report_file [file join $::env(FLAT_OUT) report.txt]
    set report [open $report_file w]
    puts $report "# mode $mode corner $corner"

    # Read period and uncertainty of clk
    set sdc [file join $::env(FLAT_OUT) effective.sdc]
    write_sdc $sdc
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    set period [get_property [get_clocks clk] period]
    foreach side {setup hold} {
        if {![regexp "set_clock_uncertainty -$side (\[0-9.\]+) \[^\n\]*\\mclk\\M" $text -> uncertainty($side)]} {
            error "no $side uncertainty of clk in the constraints"
        }
    }
    puts $report "CLOCK clk period $period setup_uncertainty $uncertainty(setup) hold_uncertainty $uncertainty(hold)"

    # Report slack by launch and capture clock
    set worst_setup [worst_slack -max]
    set worst_hold [worst_slack -min]
    if {![string is double -strict $worst_setup] || ![string is double -strict $worst_hold]} {
        error "no worst slack read"
    }
    puts $report [format "TIMING all setup %.3f %.3f hold %.3f %.3f" $worst_setup [total_negative_slack -max] \
        $worst_hold [total_negative_slack -min]]
    foreach {launch capture} {clk clk ring_clk ring_clk ring_clk clk clk ring_clk} {
        foreach {check side} {setup max hold min} {
            set ends [find_timing_paths -path_delay $side -from [get_clocks $launch] -to [get_clocks $capture] \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
            set tns 0.0
            foreach end $ends {
                set tns [expr {$tns + [ns [$end slack]]}]
            }
            set worst [find_timing_paths -path_delay $side -from [get_clocks $launch] -to [get_clocks $capture] \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $worst]} {
                puts $report "SLACK $launch $capture $check none"
                puts "RESULT slack $launch $capture $check none"
                continue
            }
            set end [lindex $worst 0]
            set start [launch_clock_pin [$end path]]
            set start_name [expr {$start eq "" ? "port" : [get_full_name $start]}]
            puts $report [format "SLACK %s %s %s %.3f %.3f %d %s %s" $launch $capture $check [ns [$end slack]] \
                $tns [llength $ends] $start_name [get_full_name [$end pin]]]
            puts [format "RESULT slack %s %s %s %.3f %.3f %d" $launch $capture $check [ns [$end slack]] $tns [llength $ends]]
        }
    }
    puts "slack by clock written"

    # Measure clock arrival by owner
    set partitions [lsort [lmap cell [get_cells -filter "ref_name == bpf_partition" *] {get_full_name $cell}]]
    foreach clock {clk ring_clk} {
        set sinks [all_registers -edge_triggered -clock_pins -rise_clock [get_clocks $clock]]
        set owners {}
        foreach pin $sinks {
            set name [get_full_name $pin]
            set owner top
            foreach partition $partitions {
                if {[string match "$partition/*" $name]} {
                    set owner $partition
                }
            }
            set early [pin_value $pin arrival_min_rise]
            set late [pin_value $pin arrival_max_rise]
            if {$early eq "" || $late eq ""} {
                error "$name has no clock arrival"
            }
            dict lappend owners $owner [list $early $late $name]
        }
        dict for {owner arrivals} $owners {
            set earliest [lindex [lsort -real -index 0 $arrivals] 0]
            set latest [lindex [lsort -real -index 1 $arrivals] end]
            set least_late [lindex [lsort -real -index 1 $arrivals] 0]
            set sum 0.0
            foreach arrival $arrivals {
                set sum [expr {$sum + ([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
            }
            set mean [expr {$sum / [llength $arrivals]}]
            set mean_arrival($clock,$owner) $mean
            puts $report [format "INSERTION %s %s pins %d min %.3f max %.3f mean %.3f skew %.3f earliest %s latest %s" \
                $clock $owner [llength $arrivals] [lindex $earliest 0] [lindex $latest 1] $mean \
                [expr {[lindex $latest 1] - [lindex $least_late 1]}] [lindex $earliest 2] [lindex $latest 2]]
        }
    }

    # Read clk at each partition pin
    foreach partition $partitions {
        set loads {}
        set iterator [[get_pins $partition/clk] connected_pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[$pin is_load] && [string match "$partition/*" [get_full_name $pin]]} {
                lappend loads [pin_value $pin arrival_max_rise]
            }
        }
        $iterator finish
        set at_pin [worst_of $loads max]
        if {$at_pin eq ""} {
            error "no clk arrival inside $partition"
        }
        puts $report [format "CLOCK_PIN clk %s %.3f" $partition $at_pin]
    }
    puts "clock arrival written"

    # Measure the outside part of every partition port
    # An input's outside part is its arrival at the first cells inside, less
    # the partition's mean clock arrival. An output's is what the outside
    # takes of the cycle, counted back from the required time at its driver.
    set counted 0
    foreach partition $partitions {
        set mean $mean_arrival(clk,$partition)
        foreach hierarchical [get_pins $partition/*] {
            set port [lindex [split [get_full_name $hierarchical] /] end]
            if {$port eq "clk"} {
                continue
            }
            set group [group_of [regsub {\[\d+\]$} $port ""]]
            set direction [get_property $hierarchical direction]
            set inside {}
            set outside {}
            set iterator [$hierarchical connected_pin_iterator]
            while {[$iterator has_next]} {
                set pin [$iterator next]
                if {[get_property $pin is_hierarchical]} {
                    continue
                }
                if {[string match "$partition/*" [get_full_name $pin]]} {
                    lappend inside $pin
                } else {
                    lappend outside $pin
                }
            }
            $iterator finish
            if {$direction eq "input"} {
                set pins [lmap pin $inside {expr {[$pin is_load] ? $pin : [continue]}}]
                set late [worst_of [concat {*}[lmap pin $pins {list [pin_value $pin arrival_max_rise] [pin_value $pin arrival_max_fall]}]] max]
                set early [worst_of [concat {*}[lmap pin $pins {list [pin_value $pin arrival_min_rise] [pin_value $pin arrival_min_fall]}]] min]
                if {$late eq "" && $early eq ""} {
                    puts $report "PORT $partition $port $group in none"
                    continue
                }
                set setup [expr {$late eq "" ? "" : $late - $mean}]
                set hold [expr {$early eq "" ? "" : $early - $mean}]
                set worst_pin [lindex $pins 0]
                foreach pin $pins {
                    if {$late ne "" && [worst_of [list [pin_value $pin arrival_max_rise] [pin_value $pin arrival_max_fall]] max] == $late} {
                        set worst_pin $pin
                    }
                }
                puts $report [format "PORT %s %s %s in setup %s hold %s load %s" $partition $port $group \
                    [figure $setup] [figure $hold] [get_full_name $worst_pin]]
            } elseif {$direction eq "output"} {
                set drivers [lmap pin $inside {expr {[$pin is_driver] ? $pin : [continue]}}]
                if {[llength $drivers] != 1} {
                    error "$partition/$port has [llength $drivers] drivers inside"
                }
                set driver [lindex $drivers 0]
                set required_setup {}
                set required_hold {}
                foreach edge {rise fall} {
                    set late [pin_value $driver arrival_max_$edge]
                    set slack [pin_value $driver slack_max_$edge]
                    if {$late ne "" && $slack ne ""} {
                        lappend required_setup [expr {$late + $slack}]
                    }
                    set early [pin_value $driver arrival_min_$edge]
                    set slack [pin_value $driver slack_min_$edge]
                    if {$early ne "" && $slack ne ""} {
                        lappend required_hold [expr {$early - $slack}]
                    }
                }
                if {![llength $required_setup] && ![llength $required_hold]} {
                    puts $report "PORT $partition $port $group out none"
                    continue
                }
                set setup [expr {![llength $required_setup] ? "" : $period - $uncertainty(setup) + $mean - [worst_of $required_setup min]}]
                set hold [expr {![llength $required_hold] ? "" : $mean + $uncertainty(hold) - [worst_of $required_hold max]}]
                set driver_late [worst_of [list [pin_value $driver arrival_max_rise] [pin_value $driver arrival_max_fall]] max]
                if {$driver_late eq ""} {
                    set outside {}
                }

                # Time the hop to a neighbour's loads
                set hop ""
                foreach pin $outside {
                    if {[$pin is_load] && [regexp {^(u_partition_\d+)/} [get_full_name $pin] -> neighbour]} {
                        set arrival [worst_of [list [pin_value $pin arrival_max_rise] [pin_value $pin arrival_max_fall]] max]
                        if {$arrival ne "" && ($hop eq "" || $arrival - $driver_late > $hop)} {
                            set hop [expr {$arrival - $driver_late}]
                        }
                    }
                }
                puts $report [format "PORT %s %s %s out setup %s hold %s driver %s hop %s" $partition $port $group \
                    [figure $setup] [figure $hold] [get_full_name $driver] [figure $hop]]
            } else {
                error "$partition/$port has direction $direction"
            }
            incr counted
        }
    }
    puts "outside parts of $counted partition pins written"

    # Break down the worst port of each group
    # A launch or capture clock that is no register's (a top port) is left
    # out of the split and marked as a port.
    close $report
    set stream [open $report_file]
    set worst {}
    foreach line [split [read $stream] "\n"] {
        if {![regexp {^PORT (\S+) (\S+) (\S+) (in|out) setup (\S+) hold (\S+) \S+ (\S+)} $line -> \
                  partition port group direction setup hold pin]} {
            continue
        }
        foreach {check value} [list setup $setup hold $hold] {
            set key [list $partition $group $direction $check]
            if {$value eq "none"} {
                continue
            }
            if {![dict exists $worst $key]
                || ($check eq "setup" && $value > [lindex [dict get $worst $key] 0])
                || ($check eq "hold" && $value < [lindex [dict get $worst $key] 0])} {
                dict set worst $key [list $value $direction $port $pin]
            }
        }
    }
    close $stream
    set report [open $report_file a]
    dict for {key found} $worst {
        lassign $key partition group direction check
        lassign $found value direction port pin
        set side [expr {$check eq "setup" ? "max" : "min"}]
        set ends [find_timing_paths -path_delay $side -through [get_pins $pin] -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            puts $report "SPLIT $partition $group $check $port none"
            continue
        }
        set end [lindex $ends 0]
        set mean $mean_arrival(clk,$partition)
        if {$direction eq "in"} {
            set launch [launch_clock_pin [$end path]]
            if {$launch eq ""} {
                puts $report [format "SPLIT %s %s %s %s from port" $partition $group $check $port]
                continue
            }
            set clock_arrival [pin_value $launch arrival_${side}_rise]
            puts $report [format "SPLIT %s %s %s %s clock %.3f data %.3f from %s" $partition $group $check $port \
                [expr {$clock_arrival - $mean}] [expr {$value - ($clock_arrival - $mean)}] [get_full_name $launch]]
        } else {
            if {[$end is_output_delay]} {
                puts $report [format "SPLIT %s %s %s %s to port" $partition $group $check $port]
                continue
            }
            set capture [ns [[$end target_clk_path] arrival]]
            set difference [expr {$mean - $capture}]
            puts $report [format "SPLIT %s %s %s %s clock %.3f data %.3f to %s" $partition $group $check $port \
                $difference [expr {$value - $difference}] [get_full_name [$end pin]]]
        }
    }
    puts $report "END"
    close $report
    puts "wrote report $report_file"
    puts "SESSION PASSED"
} message]} {
    puts "ERROR $message"
    exit 1
}
