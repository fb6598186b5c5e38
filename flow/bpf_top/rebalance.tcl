# Strip balance on the routed wires

# Add delay stages to the early roots
# The strips were balanced on the placement estimate, and the routed wires
# move each root by a different amount. Each root of the top's tree gets
# delay stages in front of it, and the block trunks too if a root is late,
# so that the strips' registers arrive at the blocks' pin arrival plus
# BLOCK_CLOCK_LATENCY again. Stages are only added, so every changed net has
# a new buffer on it and is routed again.
source $::env(FLOW_DIR)/clock_procs.tcl

# Find the roots and measure a delay stage on one of their chains
set roots {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_[a-z0-9_]+_(registers|gates)$} [$inst getName] -> kind]} {
        lappend roots [list $inst $kind]
    }
}
set stage_delay 0.1
foreach item $roots {
    set name [[lindex $item 0] getName]
    set first [get_pins -quiet ${name}_delay_1/X]
    set second [get_pins -quiet ${name}_delay_2/X]
    if {[llength $first] && [llength $second]} {
        set stage_delay [expr {[get_property $second arrival_max_rise] - [get_property $first arrival_max_rise]}]
        break
    }
}
puts [format "routed delay stage %.3f ns" $stage_delay]

# Bring the block pins to the latest
# The trunks were evened out on the placement estimate, and the routed pins
# spread 0.117 ns in top 13 against 0.05 ns in the clock budget.
set pins {}
set latest 0.0
foreach inst [instances_of $::env(BLOCK_MASTER)] {
    set pin [get_pins [$inst getName]/$::env(BLOCK_CLOCK_PIN)]
    set arrival [get_property $pin arrival_max_rise]
    lappend pins [list $inst $arrival]
    set latest [expr {max($latest, $arrival)}]
}
foreach item $pins {
    lassign $item inst arrival
    set count [expr {int(round(($latest - $arrival) / $stage_delay))}]
    puts [format "routed block pin %s at %.3f ns, latest %.3f ns, %d stages" [$inst getName] $arrival $latest $count]
    if {$count > 0} {
        set iterm [$inst findITerm $::env(BLOCK_CLOCK_PIN)]
        lassign [$iterm getAvgXY] found x y
        delay_loads [$inst getName]_pin_routed [$iterm getNet] [list $iterm] $count $x \
            [expr {$y < [[$inst getBBox] yMin] + [dbu 1] ? $y - [dbu 30] : $y + [dbu 30]}]
    }
}

# Bring the strip roots to the pins' arrival plus the block latency
set target [expr {$latest + $::env(BLOCK_CLOCK_LATENCY)}]
set shifts [dict create]
set late 0.0
foreach item $roots {
    lassign $item root kind
    set sinks [tree_sinks [[$root findITerm X] getNet] [expr {$kind eq "gates"}]]
    set median [median_arrival $sinks]
    dict set shifts $root [expr {$target - $median}]
    set late [expr {max($late, $median - $target)}]
    puts [format "routed %s at %.3f ns, target %.3f ns" [$root getName] $median $target]
}
set count [expr {int(ceil($late / $stage_delay - 0.3))}]
if {$count > 0} {
    foreach block_inst [instances_of $::env(BLOCK_MASTER)] {
        set inst [$block findInst [$block_inst getName]_trunk_1]
        if {$inst ne "NULL"} {
            set input [$inst findITerm A]
            lassign [$inst getLocation] x y
            delay_loads [$inst getName]_routed [$input getNet] [list $input] $count $x [expr {$y + [dbu 10]}]
        }
    }
}
set late [expr {$count * $stage_delay}]
set added 0
set applied [dict create]
dict for {root shift} $shifts {
    set count [expr {int(round(($shift + $late) / $stage_delay))}]
    dict set applied $root [expr {max(0, $count) * $stage_delay}]
    if {$count > 0} {
        set input [$root findITerm A]
        lassign [$root getLocation] x y
        delay_loads [$root getName]_routed [$input getNet] [list $input] $count $x [expr {$y + [dbu 50]}]
        incr added $count
    }
}
puts [format "routed balance: %d stages on the trunks, %d on the strip roots" [expr {int(round($late / $stage_delay))}] $added]

# Pad the early gated groups
# A gate whose registers still arrive earlier than the target, moved by the
# trunks' stages, gets delay stages in front of it (top 13 had 739 registers
# 0.15 to 0.24 ns early behind their gates).
pad_early_groups [expr {$target + $late}] $applied $stage_delay $::env(REBALANCE_TOLERANCE)
