# Detours around the SRAM stack

# The SRAMs block Metal1 to Metal4, so the stack splits the east side into
# bands (south strip, middle channel, upper region) that reach each other
# only through the west column. The global router keeps a net inside its
# bounding box and cannot find that detour for a net whose pins all lie east
# of the column. Each such net gets a buffer in the column, in the driver's
# band, for the loads of every other band, so that each piece routes as an L
# through the column. The buffers stand in 20 columns 10 um apart, to spread
# the vertical runs, and clock nets are split alike.
set block [ord::get_db_block]
set stack {}
set column_edge 1e12
foreach inst [instances_of $::env(SRAM)] {
    set box [$inst getBBox]
    lappend stack [list [$box yMin] [$box yMax] [$inst getOrient]]
    set column_edge [expr {min($column_edge, [$box xMin])}]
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
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set buffer_x [expr {$column_edge - [dbu 30]}]
set buffer_step [dbu 10]
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
        continue
    }
    set driver_y ""
    set loads {}
    set east 1
    foreach pin [$net getITerms] {
        lassign [$pin getAvgXY] found x y
        if {$x < $column_edge - $margin} {
            set east 0
            break
        }
        if {[$pin isOutputSignal]} {
            set driver_y $y
        } else {
            dict lappend loads [band_of $y] $pin
        }
    }
    foreach port [$net getBTerms] {
        set box [$port getBBox]
        if {[$box xMin] < $column_edge - $margin} {
            set east 0
        }
        # Output ports stay on their net, since a net that keeps a port's
        # name but loses the port is written as a second driver of the port.
        if {[$port getIoType] eq "INPUT"} {
            set driver_y [$box yMin]
        }
    }
    if {!$east || $driver_y eq "" || [dict size $loads] < 1} {
        continue
    }
    set home [band_of $driver_y]
    dict for {band names} $loads {
        if {$band == $home} {
            continue
        }
        set buffer [odb::dbInst_create $block $master detour_buffer_$split]
        set piece [odb::dbNet_create $block detour_net_$split]
        set x [expr {$buffer_x - ($split % 20) * $buffer_step}]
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
puts "nets split at the west column $split"
global_connect
detailed_placement
