# Clock tree

source $::env(FLOW_DIR)/common.tcl
load_stage 3_stitch
set_dont_use $::env(DONT_USE_CELLS)

# Set the clock wires
# Clock nets are routed on CLOCK_LAYERS, whose resistance is a quarter of the
# platform's estimate for clock wires. The kit's fanout limit of 8 binds the
# clock nets too, so leaves are clustered by 8 and the trunk is buffered every
# CTS_BUF_DISTANCE. Clock nets get no
# non-default rule: with one, the global router strips them one by one while
# overflow remains and never ends.
repair_clock_inverters
set_wire_rc -clock -layers $::env(CLOCK_LAYERS)

# Take the SRAM clock pins off the tree
# With macros among its sinks, the tree builder puts them and every clock
# gate on a macro tree of its own and delays the registers to match. The
# SRAMs are hung on the register tree once it stands instead.
set early_pins {}
if {[info exists ::env(EARLY_CLOCK_MACRO)]} {
    foreach inst [instances_of $::env(EARLY_CLOCK_MACRO)] {
        set pin [$inst findITerm $::env(EARLY_CLOCK_PIN)]
        lappend early_pins [list $pin [$pin getNet]]
        $pin disconnect
    }
}

# Take the hardened blocks' clock pins off the tree
# Their models count the internal latency into every arc, and the tree
# builder reached them 2.4 to 3.0 ns late through a macro tree shared with the
# clock gates, then delayed the top's registers by 35 buffers to match. The
# blocks get trunks of their own from the port instead, in the level's own
# tree script.
set block_pins {}
if {[info exists ::env(BLOCK_CLOCK_PIN)]} {
    if {![string is double -strict $::env(BLOCK_CLOCK_LATENCY)]} {
        error "no block clock latency: the block's abstract stage writes it"
    }
    foreach inst [instances_of $::env(BLOCK_MASTER)] {
        set pin [$inst findITerm $::env(BLOCK_CLOCK_PIN)]
        lappend block_pins $pin
        $pin disconnect
    }
}

# Number the bands that the SRAM stack cuts across its width
# A point beside the stack counts as band -1, which reaches every band. An
# SRAM pin counts in the band that its pin edge faces.
proc band_of {x y} {
    lassign $::stack_span left right
    if {$x < $left || $x > $right} {
        return -1
    }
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

proc net_bands {net} {
    set bands {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set band [band_of $x $y]
        if {$band >= 0 && $band ni $bands} {
            lappend bands $band
        }
    }
    return $bands
}

# The path of a clock wire past the SRAM stack
# Metal1 to Metal4 do not cross an SRAM, so a wire between two bands runs
# through the nearer column beside the stack, and a wire from a band to a
# point beside the stack leaves its band first. Points in one band, or
# beside the stack, take an L, upright first.
proc stack_route {dx dy x y} {
    if {![info exists ::stack_span]} {
        return [list [list $dx $y]]
    }
    set from [band_of $dx $dy]
    set to [band_of $x $y]
    if {$from == $to || $from < 0} {
        return [list [list $dx $y]]
    }
    if {$to < 0} {
        return [list [list $x $dy]]
    }
    lassign $::stack_span left right
    set middle [expr {($dx + $x) / 2.0}]
    set column [expr {$middle - $left < $right - $middle ? $left - [dbu 40] : $right + [dbu 40]}]
    return [list [list $column $dy] [list $column $y]]
}

# Buffer each clock gate beside it
# The gate cell is the kit's smallest size, and drove the wire to its tree's
# root, which the tree builder puts at the middle of the gate's registers,
# in up to 0.84 ns.
if {[info exists ::env(CLOCK_GATE_BUFFER)]} {
    set block [ord::get_db_block]
    set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_BUFFER)]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match *gcp* [[$inst getMaster] getName]]} {
            continue
        }
        set out [$inst findITerm GCLK]
        set net [$out getNet]
        set buffer [odb::dbInst_create $block $gate_master [$inst getName]_buffer]
        set inner [odb::dbNet_create $block [$net getName]_gate]
        $inner setSigType CLOCK
        $out disconnect
        $out connect $inner
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
        set location [$inst getLocation]
        $buffer setLocation [lindex $location 0] [lindex $location 1]
        $buffer setPlacementStatus PLACED
        incr count
    }
    detailed_placement
    puts "clock gates buffered $count"
}

# Find the SRAM stack
if {[llength $early_pins]} {
    set ::stack {}
    set ::stack_span {1e12 -1e12}
    foreach item $early_pins {
        set box [[[lindex $item 0] getInst] getBBox]
        lappend ::stack [list [$box yMin] [$box yMax] [[[lindex $item 0] getInst] getOrient]]
        lassign $::stack_span left right
        set ::stack_span [list [expr {min($left, [$box xMin])}] [expr {max($right, [$box xMax])}]]
    }
    set ::stack [lsort -integer -index 0 $::stack]
}

# Drive the SRAM inputs from beside the macro
# A data or address pin driven from the logic column across the stack saw an
# edge of 1.04 ns at slow against the macro's 0.595 ns. Each SRAM input whose
# driver stands farther than SRAM_INPUT_REACH gets a buffer just outside the
# pin's edge, which the repair after the tree then sizes.
if {[info exists ::env(SRAM_INPUT_BUFFER)]} {
    set block [ord::get_db_block]
    set input_master [[ord::get_db] findMaster $::env(SRAM_INPUT_BUFFER)]
    set reach [dbu $::env(SRAM_INPUT_REACH)]
    set count 0
    foreach inst [instances_of $::env(EARLY_CLOCK_MACRO)] {
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
                    || [[$iterm getMTerm] getName] eq $::env(EARLY_CLOCK_PIN)} {
                continue
            }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq "" || [string match *tie* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            lassign [$driver getAvgXY] found driver_x driver_y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
                continue
            }
            set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - [dbu 8] : [$box yMax] + [dbu 4]}]
            set buffer [odb::dbInst_create $block $input_master [$inst getName]_input_$count]
            set inner [odb::dbNet_create $block [$inst getName]_input_net_$count]
            $iterm disconnect
            $iterm connect $inner
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner
            $buffer setLocation [expr {round($x)}] [expr {round($y)}]
            $buffer setPlacementStatus PLACED
            incr count
        }
    }
    detailed_placement
    puts "buffered $count SRAM inputs"
}

source $::env(FLOW_DIR)/clock_procs.tcl

# Buffer the clock ports
# The tree's root stands at the middle of its sinks, so the port alone would
# drive a wire of a millimetre or more, with a slow edge at the pin.
proc buffer_clock_ports {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set port_buffer [[ord::get_db] findMaster $::env(CLOCK_PORT_BUFFER)]
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            set name [get_full_name $port]
            set bterm [$block findBTerm $name]
            set box [$bterm getBBox]
            set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + [dbu 5]), [$core xMax] - [dbu 20])}]
            set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + [dbu 5]), [$core yMax] - [dbu 20])}]
            set net [$bterm getNet]
            set buffer [odb::dbInst_create $block $port_buffer ${name}_port_buffer]
            set buffered [odb::dbNet_create $block ${name}_port]
            $buffered setSigType CLOCK
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $buffered
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $buffered
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            puts "buffered clock port $name at [microns $x] [microns $y]"
        }
    }
    global_connect
}

# Split the clock nets over the fanout limit
# The tree builder leaves a single buffer on some small gated nets, driving
# up to 32 registers against the kit's fanout limit of 8. Their registers are
# taken in groups of 8 from west to east, each behind a clock buffer of its
# own, before the branches are balanced.
proc split_clock_fanout {} {
    set block [ord::get_db_block]
    set limit $::env(CTS_CLUSTER_SIZE)
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $iterm $x $y]
            }
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set loads [lsort -real -index 1 $loads]
        set group 0
        for {set first 0} {$first < [llength $loads]} {incr first $limit} {
            set items [lrange $loads $first [expr {$first + $limit - 1}]]
            set sum_x 0
            set sum_y 0
            foreach item $items {
                set sum_x [expr {$sum_x + [lindex $item 1]}]
                set sum_y [expr {$sum_y + [lindex $item 2]}]
            }
            set name [string map {/ _ [ _ ] _ \\ {}} [$net getName]]_fanout_$group
            set piece [place_buffer $name $::env(CLOCK_PORT_BUFFER) [expr {$sum_x / [llength $items]}] \
                [expr {$sum_y / [llength $items]}] $net]
            foreach item $items {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $piece
            }
            incr group
        }
        puts "split clock net [$net getName] of [llength $loads] loads in $group groups"
    }
    detailed_placement -max_displacement {1000 800}
}

# Hang the SRAMs on the register tree
# Each SRAM clock pin joins the ungated tree net within EARLY_CLOCK_REACH
# whose arrival comes closest below the target, EARLY_CLOCK_SKEW ahead of
# the registers' median arrival, and delay stages beside the pin make up
# the rest.
proc hang_early_pins {} {
    if {[llength $::early_pins]} {
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        set arrivals {}
        foreach pin [get_pins -hierarchical */CLK] {
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match *gcp* $cell]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival]} {
                lappend arrivals $arrival
            }
        }
        set arrivals [lsort -real $arrivals]
        set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
        set target [expr {$median - $::env(EARLY_CLOCK_SKEW)}]
        puts [format "register clock arrival %.3f to %.3f ns, median %.3f, SRAM target %.3f" \
            [lindex $arrivals 0] [lindex $arrivals end] $median $target]
        set candidates {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] ne "CLOCK" || ![ungated $net]} {
                continue
            }
            set driver [driver_pin $net]
            if {$driver eq ""} {
                continue
            }
            set arrival [get_property $driver arrival_max_rise]
            if {[string is double -strict $arrival]} {
                lappend candidates [list $net $arrival [net_bands $net]]
            }
        }
        set stage [expr {[info exists ::stage_delay] ? $::stage_delay : 0.1}]
        foreach item $::early_pins {
            lassign $item pin root
            lassign [$pin getAvgXY] found px py
            set home [band_of $px $py]
            set best ""
            set best_cost 1e18
            foreach candidate $candidates {
                lassign $candidate net arrival bands
                # Keep the net inside the SRAM's own band, no later than the target and
                # under the fanout limit.
                if {[llength $bands] > 1 || ([llength $bands] == 1 && [lindex $bands 0] != $home)
                        || $arrival > $target + 0.02 || [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
                    continue
                }
                set distance 1e18
                foreach iterm [$net getITerms] {
                    lassign [$iterm getAvgXY] found x y
                    if {abs($x - $px) + abs($y - $py) < $distance} {
                        set distance [expr {abs($x - $px) + abs($y - $py)}]
                        set tap [list $x $y]
                    }
                }
                if {[microns $distance] > $::env(EARLY_CLOCK_REACH)} {
                    continue
                }
                # Weigh the distance against the arrival that whole stages reach
                # Every tap takes at least one stage, so a net that arrives just
                # before the target can put the pin a stage late, and a late SRAM
                # pin shortens the read path, which the routed balance cannot
                # undo. Lateness therefore weighs three times as much as earliness.
                set count [expr {max(1, int(round(($target - $arrival - [microns $distance] * 0.0005) / $stage)))}]
                set error [expr {$arrival + $count * $stage + [microns $distance] * 0.0005 - $target}]
                set cost [expr {[microns $distance] + 1000 * ($error > 0 ? 3 * $error : -$error)}]
                if {$cost < $best_cost} {
                    set best $net
                    set best_cost $cost
                    set best_arrival $arrival
                    set best_distance $distance
                    set best_tap $tap
                }
            }
            if {$best eq ""} {
                error "no ungated clock net for [[$pin getInst] getName]"
            }

            # Make up the rest with delay stages at the tap
            # The stages stand beside the tapped net, whose other registers then
            # see one buffer input and not the wire to the SRAM (the wire to one
            # SRAM slowed the edge at a register of its net to 317 ps in
            # partition 9). A stage counts as the delay that the level's tree
            # measured on its own stages, if it did.
            $pin connect $best
            set count [expr {max(1, int(round(($target - $best_arrival - [microns $best_distance] * 0.0005) / $stage)))}]
            delay_loads [[$pin getInst] getName]_clock $best [list $pin] $count {*}$best_tap
            puts [format "hung %s on %s, arrival %.3f ns at its driver, %.1f um away, %d delay stages" \
                [[$pin getInst] getName] [$best getName] $best_arrival [microns $best_distance] $count]
        }
        detailed_placement
        estimate_parasitics -placement
        foreach item $::early_pins {
            set pin [lindex $item 0]
            puts [format "%s clock at %.3f ns, target %.3f ns" [[$pin getInst] getName] \
                [get_property [get_pins [$pin getName]] arrival_max_rise] $target]
        }
    }
}

# Build the tree
# Each level lays out and balances its own tree in its clock_tree.tcl.
set ::cts_extra [expr {[info exists ::env(CTS_EXTRA_ARGS)] ? $::env(CTS_EXTRA_ARGS) : ""}]
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/clock_tree.tcl

# Report the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 3
report_clock_skew -setup -include_internal_latency -digits 3
report_stage

# Read the constraints again on the built tree
# Port delays count from the mean clock arrival at the registers, which is
# known only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
flow_limits
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
# The repair stops at HOLD_BUFFER_PERCENT of the cell count, and what is left
# goes on to the next stage, where the wires are known.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
        -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
    puts "hold repair stopped: $message"
}
detailed_placement -max_displacement {1000 800}
check_placement -verbose
estimate_parasitics -placement
report_stage

save_stage
