# Clock tree

source $::env(FLOW_DIR)/common.tcl
load_stage 3_stitch
set_dont_use $::env(DONT_USE_CELLS)

# Build the tree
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
# blocks get trunks of their own from the port instead (below).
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

# Split the clock nets by band
# The SRAMs block every routing layer of the level, so a clock net whose
# sinks lie in two bands can only be routed round the stack, and a buffer that
# the global route stage puts in a column for it comes after the tree is
# balanced. Each band's sinks of such a net get a clock buffer in the nearer
# column here instead, so that the tree builder builds and balances a tree
# inside each band.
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
if {[llength $early_pins] && [info exists ::env(CLOCK_BAND_BUFFER)]} {
    set block [ord::get_db_block]
    set band_master [[ord::get_db] findMaster $::env(CLOCK_BAND_BUFFER)]
    set clock_nets {}
    foreach inst [$block getInsts] {
        set pin [$inst findITerm CLK]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [lsearch -exact $clock_nets [$pin getNet]] < 0} {
            lappend clock_nets [$pin getNet]
        }
    }
    lassign $::stack_span left right
    set split 0
    foreach net $clock_nets {
        set home -1
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set home [band_of [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
        }
        set loads [dict create]
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {[$iterm isOutputSignal]} {
                set home [band_of $x $y]
            } else {
                dict lappend loads [band_of $x $y] $iterm
            }
        }
        # A driver beside the stack reaches every band.
        if {$home < 0 || [dict size [dict remove $loads -1 $home]] == 0} {
            continue
        }
        dict for {band pins} $loads {
            if {$band < 0} {
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach iterm $pins {
                lassign [$iterm getAvgXY] found x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set x [expr {$sum_x / [llength $pins]}]
            set y [expr {$sum_y / [llength $pins]}]
            set x [expr {$x - $left < $right - $x ? $left - [dbu 30] : $right + [dbu 30]}]
            set buffer [odb::dbInst_create $block $band_master band_buffer_$split]
            set piece [odb::dbNet_create $block band_net_$split]
            $piece setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $piece
            foreach iterm $pins {
                $iterm disconnect
                $iterm connect $piece
            }
            $buffer setLocation [expr {round($x)}] [expr {round($y)}]
            $buffer setPlacementStatus PLACED
            incr split
        }
    }
    detailed_placement
    puts "clock nets split by band $split"
}

clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -balance_levels -apply_ndr none \
    -repair_clock_nets {*}[expr {[info exists ::env(CTS_EXTRA_ARGS)] ? $::env(CTS_EXTRA_ARGS) : ""}]
# Hang the SRAMs on the register tree
# Each SRAM clock pin joins the ungated tree net near it whose clock arrival
# comes closest to EARLY_CLOCK_SKEW ahead of the registers' median arrival:
# the early skew that the plan allows the SRAM read path.
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# A net is ungated when buffers alone lead from it back to the clock port.
proc ungated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match *gcp* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [input_net $driver]
    }
    return 0
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins [$iterm getName]]
        }
    }
    return ""
}

if {[llength $early_pins]} {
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
    foreach item $early_pins {
        lassign $item pin root
        lassign [$pin getAvgXY] found px py
        set home [band_of $px $py]
        set best ""
        set best_cost 1e18
        foreach candidate $candidates {
            lassign $candidate net arrival bands
            # Keep the net inside the SRAM's own band.
            if {[llength $bands] > 1 || ([llength $bands] == 1 && [lindex $bands 0] != $home)} {
                continue
            }
            set distance 1e18
            foreach iterm [$net getITerms] {
                lassign [$iterm getAvgXY] found x y
                set distance [expr {min($distance, abs($x - $px) + abs($y - $py))}]
            }
            # Wire to the pin counts about 5 ps per 10 um, for its own delay and for
            # the slower edge that it gives the net's other sinks.
            set cost [expr {abs($arrival - $target) + [microns $distance] * 0.0005 \
                + ([microns $distance] > $::env(EARLY_CLOCK_REACH) ? 10 : 0)}]
            if {$cost < $best_cost} {
                set best $net
                set best_cost $cost
                set best_arrival $arrival
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no ungated clock net for [[$pin getInst] getName]"
        }
        $pin connect $best
        puts [format "hung %s on %s, arrival %.3f ns at its driver, %.1f um away" \
            [[$pin getInst] getName] [$best getName] $best_arrival [microns $best_distance]]
    }
}

# Buffer the clock ports
# The tree's root stands at the middle of its sinks, so the port alone would
# drive a wire of a millimetre or more, with a slow edge at the pin.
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

# Drive the blocks from trunks of their own
# Each block's clock pin gets a chain of the same number of buffers from the
# port buffer, spaced evenly along an L from the port to the pin, so that the
# four pins are reached together and early. The top's registers are then
# delayed at the root to the blocks' pin arrival plus BLOCK_CLOCK_LATENCY,
# the median clock latency of the registers inside a block.
proc place_buffer {name master x y net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm X] connect $out
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $out
}

proc median_register_arrival {} {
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
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

if {[llength $block_pins]} {
    set port_net [$block findNet clk_port]
    set port_box [[$block findInst clk_port_buffer] getBBox]
    set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set start_y [$port_box yMin]
    set step [dbu $::env(CTS_BUF_DISTANCE)]
    set stages 1
    foreach pin $block_pins {
        lassign [$pin getAvgXY] found x y
        set stages [expr {max($stages, int(ceil(double(abs($x - $start_x) + abs($y - $start_y)) / $step)))}]
    }

    # Fork the root for the tree and for the trunks
    set tree_loads [$port_net getITerms]
    set tree_root [odb::dbNet_create $block clk_tree_root]
    $tree_root setSigType CLOCK
    foreach iterm $tree_loads {
        if {[[$iterm getInst] getName] ne "clk_port_buffer"} {
            $iterm disconnect
            $iterm connect $tree_root
        }
    }
    set trunk_root [odb::dbNet_create $block clk_trunk_root]
    $trunk_root setSigType CLOCK
    set tree_buffer [odb::dbInst_create $block $port_buffer clk_tree_buffer]
    [$tree_buffer findITerm A] connect $port_net
    [$tree_buffer findITerm X] connect $tree_root
    $tree_buffer setLocation $start_x $start_y
    $tree_buffer setPlacementStatus PLACED
    set trunk_buffer [odb::dbInst_create $block $port_buffer clk_trunk_buffer]
    [$trunk_buffer findITerm A] connect $port_net
    [$trunk_buffer findITerm X] connect $trunk_root
    $trunk_buffer setLocation $start_x $start_y
    $trunk_buffer setPlacementStatus PLACED

    # Lay the trunks
    foreach pin $block_pins {
        set name [[$pin getInst] getName]
        lassign [$pin getAvgXY] found x y
        set run_x [expr {$x - $start_x}]
        set run_y [expr {$y - $start_y}]
        set length [expr {abs($run_x) + abs($run_y)}]
        set net $trunk_root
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

    # Buffer the blocks' outputs
    # Hold repair puts no delay at a block's output pin, so each output on the
    # north and south edges gets a buffer in the strip beside the pin, behind
    # which the repair can add it. The east and west pins join neighbouring
    # blocks across the channels, where no rows stand.
    set output_master [[ord::get_db] findMaster $::env(BLOCK_OUTPUT_BUFFER)]
    set count 0
    foreach pin $block_pins {
        set inst [$pin getInst]
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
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
            set buffer [odb::dbInst_create $block $output_master [$inst getName]_output_$count]
            set inner [odb::dbNet_create $block [$inst getName]_output_net_$count]
            $iterm disconnect
            $iterm connect $inner
            [$buffer findITerm A] connect $inner
            [$buffer findITerm X] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr count
        }
    }
    puts "buffered $count block outputs"
}

# Legalize
# Repair buffers on nets that pass a partition can land over it, 700 um from
# the nearest row, beyond the legalizer's default reach.
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {1000 800}

# Balance the top's registers against the blocks
# A stage of the delay chain, a clock buffer beside the next, takes about
# 0.1 ns at the slow corner. The chain goes on the side that is early.
if {[llength $block_pins]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set pin_arrival 0.0
    foreach pin $block_pins {
        set pin_arrival [expr {$pin_arrival + [get_property [get_pins [$pin getName]] arrival_max_rise]}]
    }
    set pin_arrival [expr {$pin_arrival / [llength $block_pins]}]
    set median [median_register_arrival]
    set shift [expr {$pin_arrival + $::env(BLOCK_CLOCK_LATENCY) - $median}]
    puts [format "block pins at %.3f ns, registers' median %.3f ns, shift %.3f ns" $pin_arrival $median $shift]
    set chain [expr {$shift > 0 ? $tree_buffer : $trunk_buffer}]
    set chain_net [[$chain findITerm X] getNet]
    set count [expr {int(round(abs($shift) / 0.1))}]
    set x $start_x
    set y [expr {$start_y + [dbu 15]}]
    for {set stage 1} {$stage <= $count} {incr stage} {
        set loads [$chain_net getITerms]
        set net [place_buffer [$chain getName]_delay_$stage $::env(CLOCK_PORT_BUFFER) $x $y $chain_net]
        foreach iterm $loads {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        set chain_net $net
        set x [expr {$x + [dbu 20]}]
    }
    detailed_placement -max_displacement {1000 800}
    estimate_parasitics -placement
    set pin_arrival 0.0
    foreach pin $block_pins {
        set arrival [get_property [get_pins [$pin getName]] arrival_max_rise]
        puts [format "block clock pin %s at %.3f ns" [$pin getName] $arrival]
        set pin_arrival [expr {$pin_arrival + $arrival}]
    }
    puts [format "delay chain of %d buffers, block pins at %.3f ns, registers' median %.3f ns" \
        $count [expr {$pin_arrival / [llength $block_pins]}] [median_register_arrival]]
}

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
