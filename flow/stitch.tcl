# Scan chain stitching

source $::env(FLOW_DIR)/common.tcl
load_stage 3_place
set block [ord::get_db_block]
set design [$block getName]

# Plan chains by clock
# The top's partition chains pass through on scan_in[15:0] and scan_out[15:0].
set chain_ports [dict create \
    bpf_partition {clk {0 1 2 3}} \
    bpf_top {clk {16 17} ring_clk {18}}]
if {![dict exists $chain_ports $design]} {
    error "no scan chains defined for $design"
}
set plan [dict get $chain_ports $design]

# Trace clocks to their ports
# Buffers and inverters pass on their only input, clock gates their CLK pin.
proc clock_of {net} {
    set seen {}
    while {$net ne "NULL" && $net ni $seen} {
        lappend seen $net
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    lappend inputs $pin
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set next [lindex $inputs 0]
        }
        set net [$next getNet]
    }
    return ""
}

# Find synchronizer first stages
# A first stage is a flop of a synchronizer wrapper whose Q feeds the D of
# another flop in the same wrapper.
proc is_first_stage {inst} {
    set module [$inst getModule]
    if {$module eq "NULL" || ![regexp {^(reset_)?synchronizer(\$|$)} [$module getName]]} {
        return 0
    }
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} {
        return 0
    }
    foreach pin [$q getITerms] {
        set other [$pin getInst]
        if {[[$pin getMTerm] getName] eq "D" && $other ne $inst && [$other getModule] eq $module} {
            return 1
        }
    }
    return 0
}

# Collect scan flops by clock
puts "collecting scan flops"
set flops [dict create]
set first_stages {}
set total 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
        continue
    }
    set clock [clock_of [[$inst findITerm CLK] getNet]]
    if {![dict exists $plan $clock]} {
        error "[$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend flops $clock $inst
    if {[is_first_stage $inst]} {
        lappend first_stages $inst
    }
    incr total
}
puts "scan flops $total, synchronizer first stages [llength $first_stages]"
foreach clock [dict keys $flops] {
    puts "  $clock [llength [dict get $flops $clock]] flops"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# Choose flops that may end
# A synchronizer's first stage must not drive scan_out, and a Q that already
# drives a port would put two ports on one net.
proc may_end {inst} {
    global first_stages
    set q [[$inst findITerm Q] getNet]
    expr {$inst ni $first_stages && ($q eq "NULL" || [llength [$q getBTerms]] == 0)}
}

# Order flops along bands
# Bands are a few rows tall, sized so that the wire across the bands and the
# wire along them are about equal, and are walked in alternate directions.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chains {}
dict for {clock ports} $plan {
    set members [dict get $flops $clock]
    set xs {}
    set ys {}
    foreach inst $members {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set band [expr {sqrt(3.0 * $width * $height / [llength $members])}]
    set band [expr {max(1, round($band / $row_height)) * $row_height}]
    puts "ordering $clock flops in bands of [format %.1f [microns $band]] um"
    set keyed {}
    foreach inst $members x $xs y $ys {
        set index [expr {($y - $bottom) / $band}]
        lappend keyed [list $index [expr {$index % 2 ? -$x : $x}] $inst]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend sorted [lindex $item 2]
    }

    # Cut equal chains
    set count [llength $ports]
    set start 0
    set index 0
    foreach port $ports {
        set size [expr {[llength $sorted] / $count + ($index < [llength $sorted] % $count)}]
        incr index
        set chain [lrange $sorted $start [expr {$start + $size - 1}]]
        incr start $size

        # Face ends to the ports
        set in [port_centre "scan_in\[$port\]"]
        set out [port_centre "scan_out\[$port\]"]
        set forward [expr {[distance $in [centre [lindex $chain 0]]] + [distance [centre [lindex $chain end]] $out]}]
        set backward [expr {[distance $in [centre [lindex $chain end]]] + [distance [centre [lindex $chain 0]] $out]}]
        if {$backward < $forward} {
            set chain [lreverse $chain]
        }

        # Move an allowed flop last
        set last [expr {[llength $chain] - 1}]
        while {$last >= 0 && ![may_end [lindex $chain $last]]} {
            incr last -1
        }
        if {$last < 0} {
            error "no flop may end the chain on scan_out\[$port\]"
        }
        if {$last != [llength $chain] - 1} {
            set moved [lindex $chain $last]
            puts "  moved [$moved getName] to the end of chain $port"
            set chain [lreplace $chain $last $last]
            lappend chain $moved
        }
        lappend chains [list $port $clock $chain]
    }
}

# Find or make Q nets
proc q_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

# Stitch the chains
puts "stitching [llength $chains] chains"
foreach item $chains {
    lassign $item port clock chain
    set input [$block findBTerm "scan_in\[$port\]"]
    set output [$block findBTerm "scan_out\[$port\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$port\]"]
        $input connect $previous
    }
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $previous
        set previous [q_net $inst]
    }

    # Drive scan_out from the last flop
    set tied [$output getNet]
    if {$tied ne "NULL"} {
        $output disconnect
        foreach pin [$tied getITerms] {
            set inst [$pin getInst]
            if {[string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    $output connect $previous
}

# Buffer the chain ports
# The chains are stitched after the ports were buffered, so each chain's own
# ports get a buffer beside the pin here.
set core [$block getCoreArea]
set port_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach item $chains {
    set port [lindex $item 0]
    foreach name [list "scan_in\[$port\]" "scan_out\[$port\]"] {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 5])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [dbu 5])}]
        # Keep brackets out of the new names, which parasitics readers would
        # not match.
        set base [string map {[ _ ] {}} $name]
        set buffer [odb::dbInst_create $block $port_master ${base}_buffer]
        set inner [odb::dbNet_create $block ${base}_buffered]
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner
        } else {
            $bterm disconnect
            $bterm connect $inner
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}
puts "buffered the ports of [llength $chains] chains"

# Step over repair buffers
proc is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc unbuffered_sink {net} {
    while {$net ne "NULL"} {
        set sinks {}
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                lappend sinks $pin
            }
        }
        if {[llength $sinks] != 1} {
            return NULL
        }
        set pin [lindex $sinks 0]
        if {![is_buffer [$pin getInst]]} {
            return $pin
        }
        set net [[[$pin getInst] findITerm X] getNet]
    }
    return NULL
}

proc unbuffered_driver {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return NULL
}

# Check the partitions' chains
set partitions [instances_of bpf_partition]
foreach inst $partitions {
    if {![regexp {(\d+)$} [$inst getName] -> number]} {
        error "partition [$inst getName] has no number"
    }
    for {set bit 0} {$bit < 4} {incr bit} {
        set port [expr {4 * $number + $bit}]
        set sink [unbuffered_sink [[$block findBTerm "scan_in\[$port\]"] getNet]]
        if {$sink ne [$inst findITerm "scan_in\[$bit\]"]} {
            error "scan_in\[$port\] does not reach [$inst getName] scan_in\[$bit\]"
        }
        set driver [unbuffered_driver [[$block findBTerm "scan_out\[$port\]"] getNet]]
        if {$driver ne [$inst findITerm "scan_out\[$bit\]"]} {
            error "scan_out\[$port\] is not driven by [$inst getName] scan_out\[$bit\]"
        }
    }
}
if {[llength $partitions]} {
    puts "partition chains passed through [expr {4 * [llength $partitions]}]"
}

# Report the chains
set report [open $::env(BUILD_DIR)/$::env(STAGE).chains w]
puts $report "design $design"
foreach item [lsort -integer -index 0 $chains] {
    lassign $item port clock chain
    set wire 0
    set previous [port_centre "scan_in\[$port\]"]
    foreach inst $chain {
        set wire [expr {$wire + [distance $previous [centre $inst]]}]
        set previous [centre $inst]
    }
    set wire [expr {$wire + [distance $previous [port_centre "scan_out\[$port\]"]]}]
    puts [format "chain %-2d %-8s %5d flops %7.2f mm  first %s  last %s" $port $clock [llength $chain] \
        [expr {[microns $wire] / 1000.0}] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    puts $report "chain scan_in\[$port\] scan_out\[$port\] $clock [llength $chain]"
    foreach inst $chain {
        puts $report "  [$inst getName]"
    }
}
foreach inst $partitions {
    regexp {(\d+)$} [$inst getName] -> number
    for {set bit 0} {$bit < 4} {incr bit} {
        set port [expr {4 * $number + $bit}]
        puts $report "through scan_in\[$port\] scan_out\[$port\] [$inst getName] [[$inst getMaster] getName] scan_in\[$bit\] scan_out\[$bit\]"
    }
}
close $report

save_stage
