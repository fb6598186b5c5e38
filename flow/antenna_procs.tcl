# Diodes under a gate's long Metal2 run
#
# repair_antennas places its diodes beside the gate, and the router joins
# them wherever the net's guides run. On run top 21 the router joined the
# driver of a 1.6 mm channel net (net37605) through a Metal3 jog, so that at
# the Metal2 etch the whole upright run hung on one gate's input, and it
# joined all five diodes of the repair from Metal4 (ratio 1,044.68 against
# 200). A diode whose pin lies under the Metal2 run itself is joined to that
# run by the router at Metal1 or Metal2, and so protects the gate from the
# Metal2 etch onward. On run top 21's routed ECO database (trial top 21a)
# one such diode, 53 um from the gate, took the net from one violation to
# none, and detailed routing ended with no violation.

# Nets of an antenna report
# check_antennas writes "Net: NAME" ahead of each violating net. A report that
# names no net while the check counts violations stops the stage.
proc antenna_report_nets {report count} {
    set nets {}
    set file [open $report r]
    while {[gets $file line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            lappend nets $name
        }
    }
    close $file
    if {$count > 0 && [llength $nets] == 0} {
        error "antenna_report_nets: $count violations counted but no net read from $report"
    }
    return $nets
}

# Upright Metal2 pieces of a net's routed wire, longest first
# Returns {x y_low y_high} in database units.
proc net_metal2_runs {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "net_metal2_runs: [$net getName] has no wire"
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set runs {}
    set layer ""
    set previous ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
                $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            set previous ""
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            set point [$decoder getPoint]
            if {$previous ne "" && $layer eq "Metal2"} {
                lassign $previous x0 y0
                lassign $point x1 y1
                if {$x0 == $x1 && $y0 != $y1} {
                    lappend runs [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
                }
            }
            set previous $point
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[[$decoder getTechVia] getTopLayer] getName]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set layer [[[$decoder getVia] getTopLayer] getName]
        }
    }
    return [lsort -decreasing -integer -command compare_run_lengths $runs]
}

proc compare_run_lengths {first second} {
    set a [expr {[lindex $first 2] - [lindex $first 1]}]
    set b [expr {[lindex $second 2] - [lindex $second 1]}]
    expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}
}

# Place one diode with its pin under the net's longest Metal2 run
# The diode's pin A is a Metal1 bar from 0.38 to 0.63 um across the cell, so
# a cell one site left of the run's track has the bar under the wire. Of the
# free places along the run (on a row, off the hard blockages and every
# other cell), the one nearest to the gate is taken. Returns the new
# instance, or stops the stage when no run has room.
proc place_diode_under_run {net gate name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(DIODE_CELL)]
    if {$master eq "NULL"} {
        error "place_diode_under_run: no master $::env(DIODE_CELL)"
    }
    set width [$master getWidth]
    set pin_offset [dbu 0.48]
    lassign [$gate getAvgXY] found gx gy
    set blockages {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach run [net_metal2_runs $net] {
        lassign $run x y_low y_high
        set x0 [expr {$x - $pin_offset}]
        set x1 [expr {$x0 + $width}]
        # Cells that could overlap a diode on this run
        set near {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y_low && [$box yMin] < $y_high} {
                lappend near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set places {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            set ry0 [$box yMin]
            set ry1 [$box yMax]
            # The pin's bar spans 1.13 to 2.68 um of the 3.78 um row, so the
            # run must cross the row's middle.
            set middle [expr {($ry0 + $ry1) / 2}]
            if {$middle < $y_low || $middle > $y_high} {
                continue
            }
            if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
                continue
            }
            set site_width [[$row getSite] getWidth]
            if {($x0 - [$box xMin]) % $site_width != 0} {
                continue
            }
            set free 1
            foreach other [concat $near $blockages] {
                lassign $other bx0 by0 bx1 by1
                if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $ry0 && $by0 < $ry1} {
                    set free 0
                    break
                }
            }
            if {$free} {
                lappend places [list [expr {abs($middle - $gy) + abs($x - $gx)}] $ry0 [$row getOrient]]
            }
        }
        if {[llength $places] > 0} {
            lassign [lindex [lsort -integer -index 0 $places] 0] distance y orient
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x0 $y
            $inst setPlacementStatus FIRM
            [$inst findITerm A] connect $net
            puts [format "%s on %s at (%.2f, %.2f) um, under its Metal2 run from %.2f to %.2f um" \
                $name [$net getName] [microns $x0] [microns $y] [microns $y_low] [microns $y_high]]
            return $inst
        }
    }
    error "place_diode_under_run: no free place under a Metal2 run of [$net getName]"
}

# Diodes under the runs of the nets that still break the rule
# Each net in the report gets one diode under its longest Metal2 run that
# has room, near its first violating gate, and is routed again. Returns the
# number of diodes placed.
proc protect_metal2_runs {report count route_args} {
    set block [ord::get_db_block]
    set names [antenna_report_nets $report $count]
    set gates [dict create]
    set file [open $report r]
    set net ""
    while {[gets $file line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            continue
        }
        if {$net ne "" && ![dict exists $gates $net] && [regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
            dict set gates $net $pin
        }
    }
    close $file
    global_route -start_incremental
    set placed 0
    set nets {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![dict exists $gates $name]} {
            error "protect_metal2_runs: net $name or its gate not found"
        }
        set pin [dict get $gates $name]
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set gate [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        place_diode_under_run $net $gate metal2_diode_$placed
        incr placed
        lappend nets $net
    }
    global_connect
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_args
    return $placed
}
