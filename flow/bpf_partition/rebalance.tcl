# Partition balance on the routed wires

# Measure the roots, gates and SRAM pins
# The tree was balanced on the placement estimate, and routing moves each
# branch by a different amount. Every root is brought to the latest root's
# register median, then every gated group and SRAM pin that is still early
# by more than REBALANCE_TOLERANCE gets delay stages in front of its gate or
# pin. Stages are only added, so every changed net has a new buffer on it
# and is routed again. Late branches are reported and left.
set roots {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_[a-z0-9_]+_(registers|gates)$} [$inst getName] -> kind]} {
        lappend roots [list $inst $kind]
    }
}
if {![llength $roots]} {
    error "no clock roots named clk_REGION_registers or clk_REGION_gates"
}

# Measure a delay stage on one of the roots' chains
set stage_delay ""
foreach item $roots {
    set name [[lindex $item 0] getName]
    set first [get_pins -quiet ${name}_delay_1/X]
    set second [get_pins -quiet ${name}_delay_2/X]
    if {[llength $first] && [llength $second]} {
        set stage_delay [expr {[get_property $second arrival_max_rise] - [get_property $first arrival_max_rise]}]
        break
    }
}
if {$stage_delay eq "" || $stage_delay <= 0.0} {
    error "no root chain of two stages to measure a delay stage on"
}
puts [format "routed delay stage %.3f ns" $stage_delay]

# Bring the roots to the latest
set medians [dict create]
set target 0.0
foreach item $roots {
    lassign $item root kind
    set sinks [tree_sinks [[$root findITerm X] getNet] [expr {$kind eq "gates"}]]
    set median [median_arrival $sinks]
    dict set medians $root $median
    set target [expr {max($target, $median)}]
}
set shifts [dict create]
set added 0
foreach item $roots {
    set root [lindex $item 0]
    set median [dict get $medians $root]
    set count [expr {int(round(($target - $median) / $stage_delay))}]
    dict set shifts $root [expr {$count * $stage_delay}]
    puts [format "routed root %s at %.3f ns, target %.3f ns, %d stages" [$root getName] $median $target $count]
    if {$count > 0} {
        set input [$root findITerm A]
        lassign [$root getLocation] x y
        delay_loads [$root getName]_routed [$input getNet] [list $input] $count $x [expr {$y + [dbu 60]}]
        incr added $count
    }
}

# Bring the early gated groups and SRAM pins to the target
incr added [pad_early_groups $target $shifts $stage_delay $::env(REBALANCE_TOLERANCE)]
puts [format "routed balance: %d stages" $added]
