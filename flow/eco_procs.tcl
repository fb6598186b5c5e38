# Procedures of the routed ECO

# Delay cells that a setup miss carries
# Hold repair before routing works on estimated wires and with the larger
# margin of ROUTED_HOLD_MARGIN. On the extracted wires some of its delay
# cells sit where hold no longer needs them, and a few of those are on
# setup misses: on top 10 a 0.70 ns delay cell behind the sequencer's
# candidate_block[0] made the whole -0.102 ns miss of the pending-gate
# copies' enables, while hold through it kept 0.33 ns at fast.
#
# The worst path to each endpoint under the setup margin is read at the slow
# corner. A delay cell on it is released when, at every corner, the least hold
# slack through its output, less its own delay on that path, still leaves the
# hold margin. Each cell is judged alone and at most one is taken from a path;
# a hold path through two released cells loses both delays, and the hold
# repair that follows in the ECO mends it. Returns the names of the nets that
# lost a driver or a load, whose wires are routed again.
proc release_hold_cells {setup_margin hold_margin pattern} {
    set block [ord::get_db_block]
    set candidates [dict create]
    # A search ends the paths of the one before it, so every path is read
    # before the hold slacks are searched.
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $setup_margin]
    set paths {}
    foreach end $ends {
        set on_path {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            if {[string match $pattern [get_property $inst ref_name]]} {
                lappend on_path [get_full_name $inst]
            }
        }
        lappend paths [list [get_property $end slack] $on_path]
    }
    set count [llength $ends]
    foreach path $paths {
        lassign $path slack on_path
        # One cell a path: the one with the most hold slack left
        set best ""
        set best_left -1e9
        foreach name $on_path {
            if {![dict exists $candidates $name]} {
                dict set candidates $name [hold_left $name]
            }
            set left [dict get $candidates $name]
            if {$left > $best_left} {
                set best $name
                set best_left $left
            }
        }
        if {$best ne "" && $best_left >= $hold_margin} {
            dict set release $best [list $slack $best_left]
        }
    }
    if {![info exists release]} {
        puts "released 0 delay cells from $count setup endpoints"
        return {}
    }
    set nets {}
    set names {}
    dict for {name figures} $release {
        lassign $figures slack left
        puts [format "release %s: setup %.3f ns on its path, hold left %.3f ns" $name $slack $left]
        set inst [$block findInst $name]
        foreach iterm [get_input_iterms $inst] {
            lappend nets [[$iterm getNet] getName]
        }
        lappend names $name
    }
    # remove_buffers refuses the kit's delay cells (RSZ-0097), so each is
    # taken out by hand: its loads move to its input net.
    foreach name $names {
        set inst [$block findInst $name]
        set input [[lindex [get_input_iterms $inst] 0] getNet]
        set output [[lindex [get_output_iterms $inst] 0] getNet]
        if {[llength [$output getBTerms]] > 0 || [llength [get_input_iterms $inst]] != 1} {
            error "release_hold_cells: $name drives a port or has more than one input"
        }
        foreach iterm [$output getITerms] {
            if {[[$iterm getInst] getName] ne $name} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        if {[$block findInst $name] ne "NULL"} {
            error "release_hold_cells: $name was not removed"
        }
    }
    puts "released [llength $names] delay cells from $count setup endpoints"
    return [lsort -unique $nets]
}

# Hold slack that a delay cell leaves if it goes
# At each corner, the least hold slack through the cell's output less the
# cell's delay on that path; the least over the corners.
proc hold_left {name} {
    set least 1e9
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach corner $::env(CORNERS) {
        set path [lindex [find_timing_paths -path_delay min -scenes $corner -through $output \
            -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq ""} {
            continue
        }
        set before ""
        set delay ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_full_name [get_cells -of_objects $pin]] eq $name} {
                if {[get_property $pin direction] eq "input"} {
                    set before [get_property $point arrival]
                } elseif {$before ne ""} {
                    set delay [expr {[get_property $point arrival] - $before}]
                }
            }
        }
        if {$delay eq ""} {
            error "hold_left: no delay read through $name at $corner"
        }
        set least [expr {min($least, [get_property $path slack] - $delay)}]
    }
    return $least
}

proc get_input_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc get_output_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# Clock sinks with a slow edge
# repeat_clock_wires puts its repeaters at even steps along a clock wire, and
# the loads of the last step may still lie 400 um or more beyond the last
# repeater. On a trial of the partition with the raised port budgets one
# register's clock edge was 184 ps at slow (153.5 ps at typical, against the
# 150 ps limit) at the end of 380 um from a repeater. Each clock net with a
# register clock pin over the limit at slow gets one more clock buffer,
# halfway to its far loads (those more than half its longest reach from the
# driver), which then hang on it. The buffer stands on the straight line to
# them, or else on a corner of the L between, clear of the macros. Returns the
# number of buffers added.
proc repeat_slow_clock_sinks {limit} {
    set block [ord::get_db_block]
    set slow_nets {}
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= $limit} {
            continue
        }
        set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
        set net [$iterm getNet]
        puts [format "clock sink %s at %.3f ns on %s" [get_full_name $pin] $slew [$net getName]]
        if {[lsearch -exact $slow_nets $net] < 0} {
            lappend slow_nets $net
        }
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set added 0
    foreach net $slow_nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {[$iterm isOutputSignal]} {
                set driver [list $x $y]
            } else {
                lappend loads [list $iterm $x $y]
            }
        }
        if {$driver eq ""} {
            error "repeat_slow_clock_sinks: [$net getName] has no driver"
        }
        lassign $driver dx dy
        set reach 0
        foreach load $loads {
            lassign $load iterm x y
            set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
        }
        set far {}
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            lassign $load iterm x y
            if {abs($x - $dx) + abs($y - $dy) > $reach / 2} {
                lappend far $iterm
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        set cx [expr {$sum_x / [llength $far]}]
        set cy [expr {$sum_y / [llength $far]}]
        set place ""
        foreach point [list [list [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]] \
                [list $dx [expr {($dy + $cy) / 2}]] [list [expr {($dx + $cx) / 2}] $dy] \
                [list $cx [expr {($dy + $cy) / 2}]] [list [expr {($dx + $cx) / 2}] $cy]] {
            lassign $point x y
            set clear 1
            foreach box $macros {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 - [dbu 10] && $x < $x1 + [dbu 10] && $y > $y0 - [dbu 10] && $y < $y1 + [dbu 10]} {
                    set clear 0
                }
            }
            if {$clear} {
                set place $point
                break
            }
        }
        if {$place eq ""} {
            error "repeat_slow_clock_sinks: no place clear of the macros for [$net getName]"
        }
        set out [place_buffer eco_clock_repeater_$added $::env(CLOCK_PORT_BUFFER) {*}$place $net]
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $out
        }
        puts [format "eco_clock_repeater_%d on %s at (%.1f, %.1f) um, %d of %d loads" $added [$net getName] \
            [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}] [llength $far] [llength $loads]]
        incr added
    }
    puts "clock sinks repaired: $added clock buffers added"
    return $added
}
