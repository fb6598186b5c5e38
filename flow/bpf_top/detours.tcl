# Detours between the strips

# The partitions block every routing layer, so the north and south strips
# reach each other only through the channels between partitions. The global
# router splits a net into two-pin pieces, and a piece between the strips
# with no channel inside its box went straight over a partition. Every net
# with loads in the other strip therefore gets a buffer at each end of the
# nearest channel, just outside the partition row, and the loads of the
# other strip move behind them. The clock tree crosses through a channel of
# its own, built before it was balanced, so clock nets are left alone here.
set block [ord::get_db_block]
set partitions [lsort -command compare_names [instances_of $::env(BLOCK_MASTER)]]
set row_bottom 1e12
set row_top -1e12
foreach inst $partitions {
    set box [$inst getBBox]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    set row_top [expr {max($row_top, [$box yMax])}]
}

# Find the channels
set channels {}
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    set from [[$left getBBox] xMax]
    set to [[$right getBBox] xMin]
    if {$to - $from >= [dbu 20]} {
        lappend channels [expr {($from + $to) / 2}]
    }
}

# A partition's own pins on its edges count in the strip that they face.
proc side_of {y} {
    set edge [dbu 1]
    expr {$y < $::row_bottom + $edge ? "south" : ($y > $::row_top - $edge ? "north" : "row")}
}

proc add_buffer {master name x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $output
}

set master [[ord::get_db] findMaster sg13g2_buf_4]

# Buffer the inputs that port buffering skipped
# The placement stage's port buffering and the repair leave out inputs held
# by case analysis (scan_mode), whose net ran unbuffered across the die with
# an edge of 8 ns. Its loads are taken in groups 500 um wide, each behind a
# buffer of its own, and the group buffers are chained from the pin along
# the pin's strip. Loads in the other strip are then split off below.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
            || [llength [$net getITerms]] < 2} {
        continue
    }
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set x [expr {min(max($port_x, [$core xMin]), [$core xMax] - [dbu 10])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [dbu 10])}]
    set groups [dict create]
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found load_x load_y
        dict lappend groups [expr {abs($load_x - $port_x) / [dbu 500]}] [list $iterm $load_x $load_y]
    }
    set chain [add_buffer $master [$bterm getName]_input_buffer $x $y $net]
    foreach group [lsort -integer [dict keys $groups]] {
        set items [dict get $groups $group]
        set sum_x 0
        foreach item $items {
            set sum_x [expr {$sum_x + [lindex $item 1]}]
        }
        set group_net [add_buffer $master [$bterm getName]_group_$group \
            [expr {$sum_x / [llength $items]}] $y $chain]
        foreach item $items {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $group_net
        }
        set chain $group_net
    }
    puts "buffered input [$bterm getName] in [dict size $groups] groups"
}
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }

    # Sort the pins by strip
    set driver_side ""
    set driver_x 0
    set loads [dict create]
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isOutputSignal]} {
            set driver_side [side_of $y]
            set driver_x $x
        } else {
            dict lappend loads [side_of $y] [list $iterm $x]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$bterm getIoType] eq "INPUT"} {
            set driver_side [side_of $y]
            set driver_x $x
        } else {
            dict lappend loads [side_of $y] [list $bterm $x]
        }
    }
    if {$driver_side ni {north south}} {
        continue
    }
    set other [expr {$driver_side eq "south" ? "north" : "south"}]
    if {![dict exists $loads $other] || [dict exists $loads row]} {
        continue
    }

    # Take the channel nearest to the driver and the far loads
    set sum 0
    foreach item [dict get $loads $other] {
        set sum [expr {$sum + [lindex $item 1]}]
    }
    set far_x [expr {$sum / [llength [dict get $loads $other]]}]
    set x [lindex $channels 0]
    foreach channel $channels {
        if {abs($channel - $driver_x) + abs($channel - $far_x) < abs($x - $driver_x) + abs($x - $far_x)} {
            set x $channel
        }
    }

    # Put a buffer at each end of the channel
    set step [dbu [expr {5 + 5 * ($split % 16)}]]
    set near_y [expr {$driver_side eq "south" ? $row_bottom - $step : $row_top + $step}]
    set far_y [expr {$driver_side eq "south" ? $row_top + $step : $row_bottom - $step}]
    set trunk [add_buffer $master strip_buffer_${split}_near $x $near_y $net]
    set piece [add_buffer $master strip_buffer_${split}_far $x $far_y $trunk]
    foreach item [dict get $loads $other] {
        set pin [lindex $item 0]
        $pin disconnect
        $pin connect $piece
    }
    incr split
}
puts "nets between the strips taken through a channel $split"
global_connect
detailed_placement -max_displacement {1000 800}
