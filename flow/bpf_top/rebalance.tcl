# Strip balance on the routed wires

# Add delay stages to the early roots
# The strips were balanced on the placement estimate, and the routed wires
# move each root by a different amount. Each root of the top's tree gets
# delay stages in front of it, and the block trunks too if a root is late,
# so that the strips' registers arrive at the blocks' pin arrival plus
# BLOCK_CLOCK_LATENCY again. Stages are only added, so every changed net has
# a new buffer on it and is routed again.
source $::env(FLOW_DIR)/clock_procs.tcl
set pins {}
foreach inst [instances_of $::env(BLOCK_MASTER)] {
    lappend pins [get_pins [$inst getName]/$::env(BLOCK_CLOCK_PIN)]
}
set sum 0.0
foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set target [expr {$sum / [llength $pins] + $::env(BLOCK_CLOCK_LATENCY)}]
# Measure a delay stage on the south registers' chain
set first [get_pins -quiet clk_south_registers_delay_1/X]
set second [get_pins -quiet clk_south_registers_delay_2/X]
if {[llength $first] && [llength $second]} {
    set stage_delay [expr {[get_property $second arrival_max_rise] - [get_property $first arrival_max_rise]}]
} else {
    set stage_delay 0.1
}
puts [format "routed delay stage %.3f ns" $stage_delay]
set shifts [dict create]
set late 0.0
foreach strip {north south} {
    foreach kind {registers gates} {
        set root [$block findInst clk_${strip}_$kind]
        set sinks [tree_sinks [[$root findITerm X] getNet] [expr {$kind eq "gates"}]]
        set median [median_arrival $sinks]
        dict set shifts $root [expr {$target - $median}]
        set late [expr {max($late, $median - $target)}]
        puts [format "routed %s %s registers at %.3f ns, target %.3f ns" $strip $kind $median $target]
    }
}
set count [expr {int(ceil($late / $stage_delay - 0.3))}]
if {$count > 0} {
    foreach inst [$block getInsts] {
        if {[string match *_trunk_1 [$inst getName]]} {
            set input [$inst findITerm A]
            lassign [$inst getLocation] x y
            delay_loads [$inst getName]_routed [$input getNet] [list $input] $count $x [expr {$y + [dbu 10]}]
        }
    }
}
set late [expr {$count * $stage_delay}]
set added 0
dict for {root shift} $shifts {
    set count [expr {int(round(($shift + $late) / $stage_delay))}]
    if {$count > 0} {
        set input [$root findITerm A]
        lassign [$root getLocation] x y
        delay_loads [$root getName]_routed [$input getNet] [list $input] $count $x [expr {$y + [dbu 50]}]
        incr added $count
    }
}
puts [format "routed balance: %d stages on the trunks, %d on the strip roots" [expr {int(round($late / $stage_delay))}] $added]
