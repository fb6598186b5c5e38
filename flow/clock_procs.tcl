# Clock tree procedures

# Net into an instance
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# A net is ungated when buffers alone lead from it back to the clock port.
proc ungated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match *gcp* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [input_net $driver]
    }
    return 0
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins [$iterm getName]]
        }
    }
    return ""
}

proc place_buffer {name master x y net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm X] connect $out
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $out
}

# Put a chain of delay stages in front of a net's loads
# A stage is a small clock buffer, CLOCK_DELAY_BUFFER, beside the next, since
# every stage switches each cycle. The last stage is a full clock buffer
# when it drives more than one load or one farther than 50 um.
proc delay_loads {name net loads count x y} {
    set end_x [expr {$x + [dbu 20] * ($count - 1)}]
    set strong [expr {[llength $loads] > 1}]
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found load_x load_y
        if {abs($load_x - $end_x) + abs($load_y - $y) > [dbu 50]} {
            set strong 1
        }
    }
    set small [expr {[info exists ::env(CLOCK_DELAY_BUFFER)] ? $::env(CLOCK_DELAY_BUFFER) : $::env(CLOCK_PORT_BUFFER)}]
    for {set stage 1} {$stage <= $count} {incr stage} {
        set master [expr {$stage == $count && $strong ? $::env(CLOCK_PORT_BUFFER) : $small}]
        set net [place_buffer ${name}_delay_$stage $master $x $y $net]
        set x [expr {$x + [dbu 20]}]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

# Registers behind a clock net, through buffers and, unless told, clock gates
proc tree_sinks {net {through_gates 1}} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *gcp* $master]} {
                if {$through_gates} {
                    lappend nets [[$inst findITerm GCLK] getNet]
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            } elseif {[$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $sinks
}

# Ungated clock nets from a net down, through buffers
proc tree_nets {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [string match *gcp* [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $found
}

proc median_arrival {iterms} {
    set arrivals {}
    foreach iterm $iterms {
        set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        error "no clock arrival at [llength $iterms] sinks"
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# The net above a gate's delay stages
proc tap_net {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {_clock_\d+_delay_\d+$} [$driver getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# The path from a driver to a load, as a list of points
# Without a route command it is an L, upright first.
proc route_points {route dx dy x y} {
    if {$route eq ""} {
        set corners [list [list $dx $y]]
    } else {
        set corners [{*}$route $dx $dy $x $y]
    }
    concat [list [list $dx $dy]] $corners [list [list $x $y]]
}

proc path_length {points} {
    set length 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $length
}

# The point at a distance along a path of upright and level pieces
proc point_along {points along} {
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$along <= $length && $length > 0} {
            set fraction [expr {$along / $length}]
            return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        }
        set along [expr {$along - $length}]
    }
    return [lindex $points end]
}

# Repeat long clock wires
# A clock net whose loads lie farther than CLOCK_REPEATER_REACH from its
# driver, along the path that its wire takes, gets clock buffers evenly along
# that path to each far group of loads, so that no piece of wire is longer
# than the reach. The path is an L, upright first, so that a chain from a
# column buffer beside the SRAM stack stays in its column, or what the level's
# route command gives. The tree builder
# left such nets across the SRAM stack: a buffer 807 um from a register drove
# it at 260 ps at the typical corner, and a column buffer 1,298 um from its
# loads at 234 ps (trial partition 10, limit 150 ps). Far
# loads within half the reach of each other share one chain. A filter, if
# given, is a command that takes a net and returns 1 for the nets to repeat.
# A route, if given, is a command that takes the driver's and the group's
# points and returns the corners of the path between them, in place of the L.
proc repeat_clock_wires {prefix {filter ""} {route ""}} {
    if {![info exists ::env(CLOCK_REPEATER_REACH)]} {
        return
    }
    set reach [dbu $::env(CLOCK_REPEATER_REACH)]
    set block [ord::get_db_block]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && ($filter eq "" || [{*}$filter $net])} {
            lappend nets $net
        }
    }
    set repeaters 0
    set repeated 0
    foreach net $nets {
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
            continue
        }
        lassign $driver dx dy
        set far {}
        foreach load $loads {
            lassign $load iterm x y
            set distance [path_length [route_points $route $dx $dy $x $y]]
            if {$distance > $reach} {
                lappend far [list $iterm $x $y $distance]
            }
        }
        if {[llength $far] == 0} {
            continue
        }
        incr repeated
        set far [lsort -integer -decreasing -index 3 $far]
        while {[llength $far]} {
            lassign [lindex $far 0] iterm fx fy
            set group {}
            set rest {}
            foreach load $far {
                lassign $load iterm x y
                if {abs($x - $fx) + abs($y - $fy) <= $reach / 2} {
                    lappend group $load
                } else {
                    lappend rest $load
                }
            }
            set far $rest
            set sum_x 0
            set sum_y 0
            foreach load $group {
                set sum_x [expr {$sum_x + [lindex $load 1]}]
                set sum_y [expr {$sum_y + [lindex $load 2]}]
            }
            set cx [expr {$sum_x / [llength $group]}]
            set cy [expr {$sum_y / [llength $group]}]
            set points [route_points $route $dx $dy $cx $cy]
            set distance [path_length $points]
            set count [expr {max(1, int(ceil(double($distance) / $reach)) - 1)}]
            set piece $net
            for {set stage 1} {$stage <= $count} {incr stage} {
                lassign [point_along $points [expr {double($distance) * $stage / ($count + 1)}]] x y
                set piece [place_buffer ${prefix}_clock_repeater_$repeaters $::env(CLOCK_PORT_BUFFER) $x $y $piece]
                incr repeaters
            }
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $piece
            }
        }
    }
    puts "clock nets repeated $repeated, clock repeaters $repeaters"
    if {$repeaters} {
        detailed_placement -max_displacement {1000 800}
    }
}

# The clock root above a pin
# Roots are the buffers named clk_REGION_registers and clk_REGION_gates.
# Returns the root, or an empty string and the clock port for a pin that
# hangs above the roots (an SRAM pin on a root's delay chain) or on another
# clock's tree.
proc root_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list "" [[lindex [$net getBTerms] 0] getName]]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return {"" ""}
        }
        if {[regexp {^clk_[a-z0-9_]+_(registers|gates)$} [$driver getName]]} {
            return [list $driver ""]
        }
        set net [input_net $driver]
    }
    return {"" ""}
}

# Pad the early gated groups and SRAM pins
# After the roots have moved by their shifts, every clock gate whose
# registers' median, and every SRAM clock pin, that is still earlier than its
# goal by more than the tolerance gets delay stages in front of its clock
# pin. A gate's goal is the target, and an SRAM pin's EARLY_CLOCK_SKEW ahead
# of it. A pin above the roots has not moved. Late ones, and those of
# another clock's tree, are reported and left. Returns the number of stages.
proc pad_early_groups {target shifts stage_delay tolerance {clock_port clk}} {
    set macro [expr {[info exists ::env(EARLY_CLOCK_MACRO)] ? $::env(EARLY_CLOCK_MACRO) : ""}]
    set late {}
    set rootless {}
    set padded 0
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *gcp* $master]} {
            set pin [$inst findITerm CLK]
            set arrival [median_arrival [tree_sinks [[$inst findITerm GCLK] getNet]]]
            set goal $target
        } elseif {$master eq $macro} {
            set pin [$inst findITerm $::env(EARLY_CLOCK_PIN)]
            set arrival [get_property [get_pins [$pin getName]] arrival_max_rise]
            set goal [expr {$target - $::env(EARLY_CLOCK_SKEW)}]
        } else {
            continue
        }
        lassign [root_of $pin] root port
        if {$root ne ""} {
            set arrival [expr {$arrival + [dict get $shifts $root]}]
        } elseif {$port ne $clock_port} {
            lappend rootless [$inst getName]
            continue
        }
        if {$arrival > $goal + $tolerance} {
            lappend late [format "%s %.3f ns" [$inst getName] [expr {$arrival - $goal}]]
            continue
        }
        set count [expr {int(round(($goal - $arrival) / $stage_delay))}]
        if {$goal - $arrival > $tolerance && $count > 0} {
            lassign [$pin getAvgXY] found x y
            delay_loads [$inst getName]_routed [$pin getNet] [list $pin] $count $x [expr {$y + [dbu 8]}]
            incr added $count
            incr padded
        }
    }
    puts [format "padded %d gates and SRAM pins with %d stages, %d late by more than %.2f ns" \
        $padded $added [llength $late] $tolerance]
    foreach line $late {
        puts "  late $line"
    }
    if {[llength $rootless]} {
        puts "[llength $rootless] gates and SRAM pins on no root of this clock, left: [lrange $rootless 0 9]"
    }
    return $added
}

# Lay a trunk of clock buffers along a path
# A buffer stands every CLOCK_REPEATER_REACH, the last one at the path's end.
# Returns the net that the last buffer drives.
proc lay_trunk {name net points} {
    set length [path_length $points]
    set count [expr {max(1, int(ceil(double($length) / [dbu $::env(CLOCK_REPEATER_REACH)])))}]
    for {set stage 1} {$stage <= $count} {incr stage} {
        lassign [point_along $points [expr {double($length) * $stage / $count}]] x y
        set net [place_buffer ${name}_trunk_$stage $::env(CLOCK_PORT_BUFFER) $x $y $net]
    }
    return $net
}

# Size the tree's buffers to their loads
# The tree builder takes the kit's largest buffer for every clock net, and
# that buffer's own switching was over half of each level's clock power
# (specification, section Power). Each clock buffer whose loads all lie
# within CLOCK_SIZE_REACH of it takes the smallest master of
# CLOCK_SIZE_LOADS, a list of masters and the largest load in fF that each
# may drive. Buffers on long wires keep their size, since their edge and delay
# follow the wire's resistance. Run it before the branches are balanced.
proc size_clock_buffers {} {
    if {![info exists ::env(CLOCK_SIZE_LOADS)]} {
        return
    }
    set block [ord::get_db_block]
    set scene [sta::cmd_scene]
    set largest [[ord::get_db] findMaster $::env(CLOCK_PORT_BUFFER)]
    set reach [dbu $::env(CLOCK_SIZE_REACH)]
    estimate_parasitics -placement
    set sized [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $largest || [$inst isFixed]} {
            continue
        }
        set out [$inst findITerm X]
        set net [$out getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
            continue
        }
        lassign [$out getAvgXY] found dx dy
        set far 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x y
                set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
            }
        }
        if {$far > $reach} {
            continue
        }
        set load [expr {[[sta::find_net [$net getName]] capacitance $scene max] * 1e15}]
        foreach {master limit} $::env(CLOCK_SIZE_LOADS) {
            if {$load <= $limit} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                dict incr sized $master
                break
            }
        }
    }
    dict for {master count} $sized {
        puts "clock buffers sized to $master: $count"
    }
    detailed_placement -max_displacement {1000 800}
}
