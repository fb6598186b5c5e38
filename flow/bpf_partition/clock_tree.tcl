# Partition clock tree

set block [ord::get_db_block]
set stack_left [lindex $::stack_span 0]
set stack_right [lindex $::stack_span 1]
set srams [lsort -integer -index 0 $::stack]
set stack_bottom [lindex $srams 0 0]
set stack_top [lindex $srams end 1]
set channel_bottom [lindex $srams 1 1]
set channel_top [lindex $srams 2 0]
set middle_x [expr {($stack_left + $stack_right) / 2}]

# Name the regions of the floorplan
# The SRAM stack splits the core into the south strip, the two columns beside
# the stack, the middle channel between SRAMs 1 and 2, and the upper region,
# which is split at the stack's middle into a west and an east half.
proc region_of {x y} {
    if {$y < $::stack_bottom} {
        return south
    }
    if {$y > $::stack_top} {
        return [expr {$x < $::middle_x ? "upper_west" : "upper_east"}]
    }
    if {$x < $::stack_left} {
        return west
    }
    if {$x > $::stack_right} {
        return east
    }
    if {$y >= $::channel_bottom && $y <= $::channel_top} {
        return channel
    }
    error "clock sink at [microns $x] [microns $y] stands between two SRAMs"
}

# Copy the clock gates whose registers span regions
# A gate clocks registers in up to four regions (the prefetch queue's entries
# span 1,000 by 600 um), and its branch then runs round the stack behind the
# gate. Each gate's registers are grouped by region, and within a region into
# stretches no longer than GATE_CLONE_SPAN along its long side. The gate and
# its buffer move to the middle of the largest group, and every other group
# gets a copy of both at its own middle.
set span [dbu $::env(GATE_CLONE_SPAN)]
set clones 0
foreach gate [$block getInsts] {
    if {![string match *gcp* [[$gate getMaster] getName]]} {
        continue
    }
    set buffer [$block findInst [$gate getName]_buffer]
    set by_region [dict create]
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            dict lappend by_region [region_of $x $y] [list $iterm $x $y]
        }
    }
    set groups {}
    dict for {region sinks} $by_region {
        set axis [expr {$region in {west east} ? 2 : 1}]
        set sinks [lsort -integer -index $axis $sinks]
        set group {}
        foreach sink $sinks {
            if {[llength $group] && [lindex $sink $axis] - [lindex $group 0 $axis] > $span} {
                lappend groups $group
                set group {}
            }
            lappend group $sink
        }
        lappend groups $group
    }
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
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
    foreach inst [list $gate $buffer] {
        $inst setLocation {*}[lindex $places 0]
    }
    foreach group [lrange $groups 1 end] place [lrange $places 1 end] {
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
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
        }
        incr clones
    }
}
puts "clock gates cloned $clones"
detailed_placement -max_displacement {1000 800}

buffer_clock_ports

# Lay the trunks
# From the port buffer on the south edge, one trunk runs west along the south
# strip and up the west column, and one east and up the east column. The
# column roots stand at the stack's middle height, the channel root at the
# channel's middle, reached from the west trunk through the channel's west
# mouth, and the upper roots at the middle of each half of the upper region,
# reached from the top of each column. Buffers stand every
# CLOCK_REPEATER_REACH along each trunk, as on the repeated clock wires.
set port_net [$block findNet clk_port]
set port_box [[$block findInst clk_port_buffer] getBBox]
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y [expr {[$port_box yMax] + [dbu 10]}]
set west_x [expr {$stack_left - [dbu 140]}]
set east_x [expr {$stack_right + [dbu 140]}]
set column_y [expr {($channel_bottom + $channel_top) / 2}]
set upper_y [expr {$stack_top + [dbu 200]}]
set quarter [expr {($stack_right - $stack_left) / 4}]
set face_y [expr {$channel_bottom + [dbu 15]}]

set west_net [lay_trunk clk_west $port_net [list [list $start_x $start_y] [list $west_x $start_y] [list $west_x $column_y]]]
set east_net [lay_trunk clk_east $port_net [list [list $start_x $start_y] [list $east_x $start_y] [list $east_x $column_y]]]
set channel_net [lay_trunk clk_channel $west_net [list [list $west_x $column_y] [list $west_x $face_y] \
    [list $middle_x $face_y]]]
set upper_west_net [lay_trunk clk_upper_west $west_net [list [list $west_x $column_y] [list $west_x $upper_y] \
    [list [expr {$middle_x - $quarter}] $upper_y]]]
set upper_east_net [lay_trunk clk_upper_east $east_net [list [list $east_x $column_y] [list $east_x $upper_y] \
    [list [expr {$middle_x + $quarter}] $upper_y]]]
set feeds [dict create south $port_net west $west_net east $east_net channel $channel_net \
    upper_west $upper_west_net upper_east $upper_east_net]

# Put each region's registers and gates on roots of their own
# The gates' root can then be reached earlier by the length of the gated
# branches.
set loads {}
foreach iterm [$port_net getITerms] {
    set name [[$iterm getInst] getName]
    if {![$iterm isOutputSignal] && ![string match clk_*_trunk_* $name]} {
        lappend loads $iterm
    }
}
set roots [dict create]
set counts [dict create]
foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set region [region_of $x $y]
    set kind [expr {[string match *gcp* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
    if {![dict exists $roots $region $kind]} {
        set feed [dict get $feeds $region]
        foreach pin [$feed getITerms] {
            if {[$pin isOutputSignal]} {
                set box [[$pin getInst] getBBox]
            }
        }
        set offset [expr {$kind eq "gates" ? [dbu 20] : 0}]
        dict set roots $region $kind [place_buffer clk_${region}_$kind $::env(CLOCK_PORT_BUFFER) \
            [expr {[$box xMin] + $offset}] [expr {[$box yMax] + [dbu 8]}] $feed]
    }
    $iterm disconnect
    $iterm connect [dict get $roots $region $kind]
    dict incr counts "$region $kind"
}
dict for {key count} $counts {
    puts "clock sinks, $key: $count"
}
detailed_placement -max_displacement {1000 800}

# Build a tree from each root and behind each gate
set tree_roots {}
dict for {region kinds} $roots {
    dict for {kind net} $kinds {
        lappend tree_roots [$net getName]
    }
}
set gates {}
foreach inst [$block getInsts] {
    if {[string match *gcp* [[$inst getMaster] getName]]} {
        lappend tree_roots [[[[$block findInst [$inst getName]_buffer] findITerm X] getNet] getName]
        lappend gates $inst
    }
}
puts "building [llength $tree_roots] clock trees, [llength $gates] behind clock gates"
clock_tree_synthesis -clk_nets [join $tree_roots " "] -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none -repair_clock_nets {*}$::cts_extra
split_clock_fanout
repeat_clock_wires cts "" stack_route
size_clock_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Even out the gated branches
# Gates whose branch is shorter than the reference, the 90th percentile, get
# delay stages in front of them. A second round corrects the stage count by
# the delay that the first round's stages gave.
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

# Balance the roots
# Every root is delayed to the latest: a registers root to its registers'
# median, a gates root to that less the reference branch. A gate counts from
# its tap, above its delay stages. Two rounds, the second at the delay that
# each root's own chain was measured to give.
proc root_arrival {kind net} {
    if {$kind eq "registers"} {
        return [median_arrival [tree_sinks $net 0]]
    }
    set arrivals {}
    foreach buffer_net [tree_nets $net] {
        foreach iterm [$buffer_net getITerms] {
            if {[string match *gcp* [[[$iterm getInst] getMaster] getName]] && ![$iterm isOutputSignal]} {
                lappend arrivals [expr {[get_property [driver_pin [tap_net $buffer_net]] arrival_max_rise] \
                    + $::reference}]
            }
        }
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc report_roots {} {
    dict for {region kinds} $::roots {
        dict for {kind net} $kinds {
            puts [format "root %s %s at %.3f ns" $region $kind [root_arrival $kind $net]]
        }
    }
}

for {set round 1} {$round <= 2} {incr round} {
    set arrivals [dict create]
    set target 0.0
    dict for {region kinds} $roots {
        dict for {kind net} $kinds {
            set arrival [root_arrival $kind $net]
            dict set arrivals $region $kind $arrival
            set target [expr {max($target, $arrival)}]
        }
    }
    puts [format "round %d: root target %.3f ns" $round $target]
    report_roots
    dict for {region kinds} $roots {
        set row 0
        dict for {kind net} $kinds {
            set buffer [$block findInst clk_${region}_$kind]
            set chain_delay $stage_delay
            set first [get_pins -quiet clk_${region}_${kind}_delay_1/X]
            set second [get_pins -quiet clk_${region}_${kind}_delay_2/X]
            if {[llength $first] && [llength $second]} {
                set chain_delay [expr {[get_property $second arrival_max_rise] - [get_property $first arrival_max_rise]}]
            }
            set count [expr {int(round(($target - [dict get $arrivals $region $kind]) / $chain_delay))}]
            if {$count > 0} {
                set input [$buffer findITerm A]
                lassign [$buffer getLocation] x y
                set name [expr {$round == 1 ? "clk_${region}_$kind" : "clk_${region}_${kind}_more"}]
                delay_loads $name [$input getNet] [list $input] $count [expr {$x + [dbu 40]}] \
                    [expr {$y + [dbu [expr {15 + 15 * $row + 30 * ($round - 1)}]]}]
                puts [format "root %s %s: %d stages of %.3f ns" $region $kind $count $chain_delay]
            }
            incr row
        }
    }
    detailed_placement -max_displacement {1000 800}
    estimate_parasitics -placement
}
report_roots

hang_early_pins

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {1000 800}
