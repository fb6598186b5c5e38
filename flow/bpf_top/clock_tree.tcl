# Top-level clock tree

set block [ord::get_db_block]
set partitions [instances_of $::env(BLOCK_MASTER)]
set ::row_bottom 1e12
set ::row_top -1e12
foreach inst $partitions {
    set box [$inst getBBox]
    set ::row_bottom [expr {min($::row_bottom, [$box yMin])}]
    set ::row_top [expr {max($::row_top, [$box yMax])}]
}

proc strip_of {y} {
    expr {$y >= $::row_top ? "north" : ($y <= $::row_bottom ? "south" : "row")}
}

# Clone the clock gates whose registers spread along a strip
# The sequencer's pending gates and the DMD port's word gate each clock
# registers over 1.6 to 3.6 mm of the south strip, and their branches ran up
# to 0.6 ns longer than the others'. Each gate's registers are taken in
# groups no wider than GATE_CLONE_SPAN from west to east. The gate and its
# buffer move to the middle of the first group, and every other group gets a
# copy of both at its own middle. A gate with a single group moves to its
# registers too, since placement puts it beside its enable logic, up to
# 0.66 ns of branch away from them (top 9).
set span [dbu $::env(GATE_CLONE_SPAN)]
set clones 0
foreach gate [$block getInsts] {
    if {![string match *gcp* [[$gate getMaster] getName]]} {
        continue
    }
    set buffer [$block findInst [$gate getName]_buffer]
    set net [[$buffer findITerm X] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set sinks [lsort -integer -index 1 $sinks]
    set groups {}
    set group {}
    foreach sink $sinks {
        if {[llength $group] && [lindex $sink 1] - [lindex $group 0 1] > $span} {
            lappend groups $group
            set group {}
        }
        lappend group $sink
    }
    lappend groups $group
    set places {}
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        lappend places [list [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]]
    }

    # Move the gate itself to its first group
    foreach inst [list $gate $buffer] {
        $inst setLocation {*}[lindex $places 0]
    }
    foreach group [lrange $groups 1 end] place [lrange $places 1 end] {
        lassign $place x y
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$clones]
        foreach pin {GATE SCE CLK} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set inner [odb::dbNet_create $block [$copy getName]_gate]
        $inner setSigType CLOCK
        [$copy findITerm GCLK] connect $inner
        set copy_buffer [odb::dbInst_create $block [$buffer getMaster] [$copy getName]_buffer]
        [$copy_buffer findITerm A] connect $inner
        set output [odb::dbNet_create $block [$copy getName]_clock]
        $output setSigType CLOCK
        [$copy_buffer findITerm X] connect $output
        foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $output
        }
        foreach inst [list $copy $copy_buffer] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        incr clones
    }
}
puts "clock gates cloned $clones"
detailed_placement -max_displacement {1000 800}

buffer_clock_ports

# Split the main clock by strip and by sink
# The partitions block every routing layer of the top, so the strips reach
# each other only through the channels. The north strip gets a trunk of its
# own up the channel nearest to the port, built before the tree, so that no
# clock net crosses between the strips once the tree is balanced. In each
# strip the registers and the clock gates hang on roots of their own, so that
# the gates can be reached earlier by the length of their gated branches.
set port_net [$block findNet clk_port]
set port_box [[$block findInst clk_port_buffer] getBBox]
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y [$port_box yMin]
set channel_x ""
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    set x [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
    if {$channel_x eq "" || abs($x - $start_x) < abs($channel_x - $start_x)} {
        set channel_x $x
    }
}
set loads {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend loads $iterm
    }
}
set channel_net [place_buffer clk_channel_south $::env(CLOCK_PORT_BUFFER) $channel_x \
    [expr {$::row_bottom - [dbu 12]}] $port_net]
set north_net [place_buffer clk_channel_north $::env(CLOCK_PORT_BUFFER) $channel_x \
    [expr {$::row_top + [dbu 8]}] $channel_net]

# Give each stretch of a strip roots of its own
# One tree along a whole strip of 5.6 mm left branches that ran 1.4 mm out
# and back, with repeaters added after balancing: six south registers came
# 0.55 ns after the strip's median (top 13). Each strip is cut into one
# stretch per partition column, at the middle of each channel, and a trunk
# along the strip, with a buffer every CLOCK_REPEATER_REACH, brings the clock
# from the strip's feed to the middle of each stretch.
set centres {}
foreach inst $partitions {
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
}
set centres [lsort -integer $centres]
proc stretch_of {x} {
    set stretch 0
    foreach left [lrange $::centres 0 end-1] right [lrange $::centres 1 end] {
        if {$x < ($left + $right) / 2} {
            return $stretch
        }
        incr stretch
    }
    return $stretch
}

# The south stretches hang on a buffer of their own beside the port buffer,
# which already drives the channel and the four block trunks: on the port
# buffer itself they took its fanout to 9 against the kit's limit of 8
# (trial top 14).
set south_net [place_buffer clk_south_feed $::env(CLOCK_PORT_BUFFER) $start_x [expr {$start_y + [dbu 10]}] \
    $port_net]
set feeds [dict create \
    south [list $south_net $start_x [expr {$start_y + [dbu 20]}]] \
    north [list $north_net $channel_x [expr {$::row_top + [dbu 20]}]]]
set roots [dict create]
dict for {strip feed} $feeds {
    lassign $feed net x y
    foreach centre $centres {
        set stretch ${strip}[stretch_of $centre]
        set stretch_net $net
        if {abs($centre - $x) > [dbu 100]} {
            set stretch_net [lay_trunk clk_$stretch $net [list [list $x $y] [list $centre $y]]]
        }
        foreach kind {registers gates} offset {0 20} {
            dict set roots $stretch $kind [place_buffer clk_${stretch}_$kind $::env(CLOCK_PORT_BUFFER) \
                [expr {$centre + [dbu $offset]}] $y $stretch_net]
        }
    }
}
set counts [dict create]
foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set strip [strip_of $y]
    if {$strip eq "row"} {
        error "clock sink [[$iterm getInst] getName] stands in the partition row"
    }
    set kind [expr {[string match *gcp* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
    set stretch $strip[stretch_of $x]
    $iterm disconnect
    $iterm connect [dict get $roots $stretch $kind]
    dict incr counts "$stretch $kind"
}
dict for {key count} $counts {
    puts "clock sinks, $key: $count"
}
detailed_placement -max_displacement {1000 800}

# Build a tree from each root
# Listed roots get a tree each, and the nets behind the clock gates too.
set tree_roots {}
dict for {strip kinds} $roots {
    dict for {kind net} $kinds {
        lappend tree_roots [$net getName]
    }
}
foreach clock [all_clocks] {
    if {[get_property $clock name] ne "clk"} {
        lappend tree_roots [[$block findNet [get_property $clock name]_port] getName]
    }
}
set gates {}
foreach inst [$block getInsts] {
    if {![string match *gcp* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {[info exists ::env(CLOCK_GATE_BUFFER)]} {
        set net [[[$block findInst [$inst getName]_buffer] findITerm X] getNet]
    }
    lappend tree_roots [$net getName]
    lappend gates $inst
}
puts "building [llength $tree_roots] clock trees, [llength $gates] behind clock gates"
clock_tree_synthesis -clk_nets [join $tree_roots " "] -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none -repair_clock_nets {*}$::cts_extra

split_clock_fanout

# Repeat the long wires inside each strip
# A leaf net of the north strip reached registers over 1.5 mm at 167 ps at the
# typical corner (top 9). Nets through the channels keep their own buffers.
proc within_strip {net} {
    set sides {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set side [strip_of $y]
        if {$side ni $sides} {
            lappend sides $side
        }
    }
    expr {[llength $sides] == 1 && [lindex $sides 0] ne "row"}
}
repeat_clock_wires cts within_strip
size_clock_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Even out the gated branches
# A gate's registers arrive later than the gate's own clock pin by the gate,
# its buffer and its branch. Gates with a shorter branch than the reference,
# the 90th percentile, get delay stages in front of them, so that every gated
# register arrives one reference after its gate's tap. Longer branches stay
# late by the difference. A second round corrects the stage count by the
# delay that the first round's stages gave.
set offsets [dict create]
foreach gate $gates {
    set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
    if {[llength $sinks]} {
        set arrival [get_property [get_pins [[$gate findITerm CLK] getName]] arrival_max_rise]
        dict set offsets $gate [expr {[median_arrival $sinks] - $arrival}]
    }
}
set sorted [lsort -real [dict values $offsets]]
set reference [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
puts [format "gated branches %.3f to %.3f ns, reference %.3f ns" [lindex $sorted 0] [lindex $sorted end] $reference]
set stage_delay 0.1
set stages [dict create]
for {set round 1} {$round <= 2} {incr round} {
    set padded 0
    dict for {gate offset} $offsets {
        set count [expr {int(round(($reference - $offset) / $stage_delay))}]
        if {$count > 0} {
            set pin [$gate findITerm CLK]
            lassign [$pin getAvgXY] found x y
            set first [expr {[dict exists $stages $gate] ? [dict get $stages $gate] : 0}]
            delay_loads [$gate getName]_clock_$round [$pin getNet] [list $pin] $count $x [expr {$y + [dbu 8]}]
            dict set stages $gate [expr {$first + $count}]
            incr padded
        }
    }
    detailed_placement -max_displacement {1000 800}
    estimate_parasitics -placement

    # Measure the branches from their taps again
    set gained 0.0
    dict for {gate offset} $offsets {
        set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
        set tap_arrival [get_property [driver_pin [tap_net [[$gate findITerm CLK] getNet]]] arrival_max_rise]
        set new [expr {[median_arrival $sinks] - $tap_arrival}]
        if {[dict exists $stages $gate] && $round == 1} {
            set gained [expr {$gained + $new - $offset}]
        }
        dict set offsets $gate $new
    }
    set count_sum 0
    dict for {gate count} $stages {
        incr count_sum $count
    }
    if {$round == 1 && $count_sum > 0} {
        set stage_delay [expr {$gained / $count_sum}]
    }
    set sorted [lsort -real [dict values $offsets]]
    puts [format "round %d: %d gates padded, %.3f ns a stage, branches from their taps %.3f to %.3f ns" \
        $round $padded $stage_delay [lindex $sorted 0] [lindex $sorted end]]
}
dict for {gate offset} $offsets {
    if {$offset - $reference > 0.15} {
        puts [format "gated branch of %s %.3f ns over the reference" [$gate getName] [expr {$offset - $reference}]]
    }
}

# Drive the blocks from trunks of their own
# Each block's clock pin gets a chain of the same number of buffers from the
# port buffer, spaced evenly along an L from the port to the pin, so that the
# four pins are reached together and early.
set step [dbu $::env(CTS_BUF_DISTANCE)]
set stages 1
foreach pin $block_pins {
    lassign [$pin getAvgXY] found x y
    set stages [expr {max($stages, int(ceil(double(abs($x - $start_x) + abs($y - $start_y)) / $step)))}]
}
foreach pin $block_pins {
    set name [[$pin getInst] getName]
    lassign [$pin getAvgXY] found x y
    set run_x [expr {$x - $start_x}]
    set run_y [expr {$y - $start_y}]
    set length [expr {abs($run_x) + abs($run_y)}]
    set net $port_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        # Stop the last buffer short of the block's edge, in the rows.
        set along [expr {$length * ($stage - 0.5) / $stages}]
        if {$along <= abs($run_x)} {
            set bx [expr {$start_x + ($run_x < 0 ? -$along : $along)}]
            set by $start_y
        } else {
            set bx $x
            set by [expr {$start_y + ($run_y < 0 ? -1 : 1) * min($along - abs($run_x), abs($run_y) - [dbu 20])}]
        }
        set net [place_buffer ${name}_trunk_$stage $::env(CLOCK_PORT_BUFFER) $bx $by $net]
    }
    $pin connect $net
}
puts "laid [llength $block_pins] block trunks of $stages buffers"

# Buffer the blocks' pins on the strips
# Hold repair puts no delay at a block's output pin, so each output on the
# north and south edges drives a buffer in the strip beside the pin, behind
# which the repair can add it. Each input there gets a buffer of its own
# beside the pin, so that no driver in the top carries the wire to two
# blocks. The east and west pins join neighbouring blocks across the
# channels, where no rows stand.
set output_master [[ord::get_db] findMaster $::env(BLOCK_OUTPUT_BUFFER)]
set input_master [[ord::get_db] findMaster $::env(BLOCK_INPUT_BUFFER)]
set outputs 0
set inputs 0
foreach inst $partitions {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq $::env(BLOCK_CLOCK_PIN)} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$y >= [$box yMax] - [dbu 1]} {
            set y [expr {[$box yMax] + [dbu 10]}]
        } elseif {$y <= [$box yMin] + [dbu 1]} {
            set y [expr {[$box yMin] - [dbu 10]}]
        } else {
            continue
        }
        set output [$iterm isOutputSignal]
        if {!$output && [$iterm getIoType] ne "INPUT"} {
            continue
        }
        set count [expr {$output ? $outputs : $inputs}]
        set kind [expr {$output ? "output" : "input"}]
        set buffer [odb::dbInst_create $block [expr {$output ? $output_master : $input_master}] \
            [$inst getName]_${kind}_$count]
        set inner [odb::dbNet_create $block [$inst getName]_${kind}_net_$count]
        $iterm disconnect
        $iterm connect $inner
        if {$output} {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm X] connect $net
            incr outputs
        } else {
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner
            incr inputs
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}
puts "buffered $outputs block outputs and $inputs block inputs"

# Legalize
# Repair buffers on nets that pass a partition can land over it, 700 um from
# the nearest row, beyond the legalizer's default reach.
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {1000 800}
estimate_parasitics -placement

# Even out the block pins
# The trunks have the same number of buffers but not the same length, so the
# earlier pins get delay stages in front of them, beside the last trunk buffer.
# A stage counts as the delay that the gates' stages were measured to give.
set pin_arrivals {}
foreach pin $block_pins {
    lappend pin_arrivals [get_property [get_pins [$pin getName]] arrival_max_rise]
}
set latest [tcl::mathfunc::max {*}$pin_arrivals]
foreach pin $block_pins arrival $pin_arrivals {
    set count [expr {int(round(($latest - $arrival) / $stage_delay))}]
    if {$count > 0} {
        set name [[$pin getInst] getName]
        set box [[$block findInst ${name}_trunk_$stages] getBBox]
        delay_loads ${name}_pin [$pin getNet] [list $pin] $count [$box xMin] [expr {[$box yMin] - [dbu 8]}]
    }
}
detailed_placement -max_displacement {1000 800}
estimate_parasitics -placement

# Balance the strips against the blocks
# Each strip's registers are delayed at their root to the blocks' pin arrival
# plus BLOCK_CLOCK_LATENCY, the median clock latency of the registers inside a
# block, and its gates to that less the reference branch. If a root is later
# than its target, the block trunks are delayed too.
proc pin_arrival {} {
    set sum 0.0
    foreach pin $::block_pins {
        set sum [expr {$sum + [get_property [get_pins [$pin getName]] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $::block_pins]}]
}

proc root_arrival {kind net} {
    if {$kind eq "registers"} {
        return [median_arrival [tree_sinks $net 0]]
    }
    # A gate counts from its tap, above its delay stages.
    set arrivals {}
    foreach buffer_net [tree_nets $net] {
        foreach iterm [$buffer_net getITerms] {
            if {[string match *gcp* [[[$iterm getInst] getMaster] getName]] && ![$iterm isOutputSignal]} {
                lappend arrivals [get_property [driver_pin [tap_net $buffer_net]] arrival_max_rise]
            }
        }
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc report_roots {target} {
    dict for {strip kinds} $::roots {
        dict for {kind net} $kinds {
            puts [format "%s %s at %.3f ns, target %.3f ns" $strip $kind [root_arrival $kind $net] \
                [expr {$kind eq "gates" ? $target - $::reference : $target}]]
        }
    }
}

set target [expr {[pin_arrival] + $::env(BLOCK_CLOCK_LATENCY)}]
puts [format "block pins at %.3f ns, target %.3f ns" [pin_arrival] $target]
report_roots $target
set late 0.0
set shifts [dict create]
dict for {strip kinds} $roots {
    dict for {kind net} $kinds {
        set goal [expr {$kind eq "gates" ? $target - $reference : $target}]
        set shift [expr {$goal - [root_arrival $kind $net]}]
        dict set shifts $strip $kind $shift
        set late [expr {max($late, -$shift)}]
    }
}
set trunk_loads {}
foreach pin $block_pins {
    set first [$block findInst [[$pin getInst] getName]_trunk_1]
    lappend trunk_loads [$first findITerm A]
}
set count [expr {int(ceil($late / $stage_delay - 0.3))}]
delay_loads clk_trunk $port_net $trunk_loads $count $start_x [expr {$start_y + [dbu 30]}]
set late [expr {$count * $stage_delay}]
dict for {strip kinds} $roots {
    set row 0
    dict for {kind net} $kinds {
        set count [expr {int(round(([dict get $shifts $strip $kind] + $late) / $stage_delay))}]
        set buffer [$block findInst clk_${strip}_$kind]
        set input [$buffer findITerm A]
        lassign [$buffer getLocation] x y
        set y [expr {$y + [dbu [expr {15 + 15 * $row}]]}]
        delay_loads clk_${strip}_$kind [$input getNet] [list $input] $count [expr {$x + [dbu 40]}] $y
        incr row
    }
}
detailed_placement -max_displacement {1000 800}
estimate_parasitics -placement

# Add the stages still missing
# A stage of a root's chain drives the next one 20 um away and gave less
# delay than a gate's stage (0.107 against 0.122 ns in top 9), so each root
# that is still early gets more, counted at its own chain's measured delay.
set target [expr {[pin_arrival] + $::env(BLOCK_CLOCK_LATENCY)}]
dict for {strip kinds} $roots {
    dict for {kind net} $kinds {
        set goal [expr {$kind eq "gates" ? $target - $reference : $target}]
        set first [get_pins -quiet clk_${strip}_${kind}_delay_1/X]
        set second [get_pins -quiet clk_${strip}_${kind}_delay_2/X]
        if {![llength $first] || ![llength $second]} {
            continue
        }
        set chain_delay [expr {[get_property $second arrival_max_rise] - [get_property $first arrival_max_rise]}]
        set count [expr {int(round(($goal - [root_arrival $kind $net]) / $chain_delay))}]
        if {$count > 0} {
            set buffer [$block findInst clk_${strip}_$kind]
            set input [$buffer findITerm A]
            lassign [$buffer getLocation] x y
            delay_loads clk_${strip}_${kind}_more [$input getNet] [list $input] $count [expr {$x + [dbu 40]}] \
                [expr {$y + [dbu 45]}]
            puts [format "%s %s: %d more stages of %.3f ns" $strip $kind $count $chain_delay]
        }
    }
}
detailed_placement -max_displacement {1000 800}
estimate_parasitics -placement
set target [expr {[pin_arrival] + $::env(BLOCK_CLOCK_LATENCY)}]
foreach pin $block_pins {
    puts [format "block clock pin %s at %.3f ns" [$pin getName] [get_property [get_pins [$pin getName]] arrival_max_rise]]
}
report_roots $target
dict for {strip kinds} $roots {
    puts [format "%s strip registers' median %.3f ns, ungated %.3f ns" $strip \
        [median_arrival [concat [tree_sinks [dict get $kinds registers]] [tree_sinks [dict get $kinds gates]]]] \
        [median_arrival [tree_sinks [dict get $kinds registers] 0]]]
}

# Check that no clock net crosses between the strips
set crossing {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || $net eq $channel_net} {
        continue
    }
    set sides {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set side [strip_of $y]
        if {$side ne "row" && $side ni $sides} {
            lappend sides $side
        }
    }
    if {[llength $sides] > 1} {
        lappend crossing [$net getName]
    }
}
if {[llength $crossing]} {
    error "clock nets across the strips: [lrange $crossing 0 9]"
}
