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
# A stage is a clock buffer beside the next, about 0.1 ns at the slow corner.
proc delay_loads {name net loads count x y} {
    for {set stage 1} {$stage <= $count} {incr stage} {
        set net [place_buffer ${name}_delay_$stage $::env(CLOCK_PORT_BUFFER) $x $y $net]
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
