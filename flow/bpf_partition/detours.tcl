# Detours around the SRAM stack

# The SRAMs block Metal1 to Metal4, so the stack splits the width it spans
# into bands (south strip, middle channel, upper region) that reach each other
# only through the columns on either side. The global router keeps a net
# inside its bounding box and does not find the way round for a net whose
# pins all lie within the stack's width but in different bands. Each such
# net gets a buffer in the nearer column, in the driver's band, for the loads
# of every other band, so that each piece routes as an L through the column.
# The buffers stand in 20 columns 10 um apart, to spread the upright runs.
# Clock nets are split alike with a clock buffer, which costs their branch
# one buffer of latency but keeps the edge within the clock slew limit.
set block [ord::get_db_block]
set stack {}
set stack_left 1e12
set stack_right -1e12
foreach inst [instances_of $::env(SRAM)] {
    set box [$inst getBBox]
    lappend stack [list [$box yMin] [$box yMax] [$inst getOrient]]
    set stack_left [expr {min($stack_left, [$box xMin])}]
    set stack_right [expr {max($stack_right, [$box xMax])}]
}
set stack [lsort -integer -index 0 $stack]

# Number the bands from south to north
# An SRAM pin counts in the band that its pin edge faces.
proc band_of {y} {
    set band 0
    foreach sram $::stack {
        lassign $sram bottom top orient
        if {$y < $bottom} {
            return $band
        }
        if {$y <= $top} {
            return [expr {$orient eq "MX" ? $band + 1 : $band}]
        }
        incr band
    }
    return $band
}

set margin [dbu 20]
set master [[ord::get_db] findMaster sg13g2_buf_4]
set clock_master [[ord::get_db] findMaster $::env(CLOCK_PORT_BUFFER)]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set buffer_step [dbu 10]
set split 0
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
        continue
    }
    set driver_y ""
    set loads {}
    set inside 1
    set sum_x 0
    set count 0
    foreach pin [$net getITerms] {
        lassign [$pin getAvgXY] found x y
        if {$x < $stack_left - $margin || $x > $stack_right + $margin} {
            set inside 0
            break
        }
        set sum_x [expr {$sum_x + $x}]
        incr count
        if {[$pin isOutputSignal]} {
            set driver_y $y
        } else {
            dict lappend loads [band_of $y] $pin
        }
    }
    if {[llength [$net getBTerms]]} {
        # Nets on ports are left whole: the pins stand at the edges, outside
        # the stack's width or at its bands' ends.
        set inside 0
    }
    if {!$inside || $driver_y eq "" || [dict size $loads] < 1} {
        continue
    }
    set home [band_of $driver_y]
    set crossing [expr {[llength [dict keys $loads]] > 1 || [lindex [dict keys $loads] 0] != $home}]
    if {!$crossing} {
        continue
    }
    # The nearer column
    if {$sum_x / $count - $stack_left < $stack_right - $sum_x / $count} {
        set x [expr {$stack_left - [dbu 30] - ($split % 20) * $buffer_step}]
    } else {
        set x [expr {$stack_right + [dbu 30] + ($split % 20) * $buffer_step}]
    }
    dict for {band names} $loads {
        if {$band == $home} {
            continue
        }
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        set buffer [odb::dbInst_create $block [expr {$clock ? $clock_master : $master}] detour_buffer_$split]
        set piece [odb::dbNet_create $block detour_net_$split]
        if {$clock} {
            $piece setSigType CLOCK
            incr clock_nets
        }
        $buffer setLocation $x [expr {$driver_y - $driver_y % $row_height}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $piece
        foreach pin $names {
            $pin disconnect
            $pin connect $piece
        }
        incr split
    }
}
puts "nets split beside the stack $split, clock nets among them $clock_nets"
global_connect
detailed_placement
