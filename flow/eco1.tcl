# ECO 1: refused-pixel counter

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $::env(ECO_START).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set report [open $::env(BUILD_DIR)/6_final_eco.rpt w]
source $::env(FLOW_DIR)/clock_procs.tcl

proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

# Index the start
# Netlist names escape their brackets, so registers are looked up by their
# RTL names without the escapes and the suffix that synthesis adds.
set start_insts [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    set plain [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]+_$} $plain -> register]} {
        dict set registers $register $inst
    }
}
note "start: [dict size $start_insts] instances, [llength [$block getNets]] nets"

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "register $name not found"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc register_q {name} {
    pin_net [register $name] Q
}

proc named_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "net $name not found"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driving cell"
}

# Follow an input port through its buffers and delay cells to the logic
proc port_logic_net {port} {
    set net [[$::block findBTerm $port] getNet]
    while {1} {
        set loads [$net getITerms]
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [pin_net $inst X]
    }
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Free the rows
# Every filler is noted and taken out, so that the new cells can go into any
# free site. Those that no new cell covers go back unchanged at the end.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
note "fillers taken out: [llength $fillers]"

# Start the incremental route
# Only nets changed after this point are routed again.
global_route -start_incremental

# Create and connect cells
# A connection names a net object, or a new net by name. The ECO's own
# nets end in _net, so that no net shares a cell's name in the netlist.
set new_insts {}
set anchors [dict create]
proc leaf_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc new_net {name} {
    if {[string match ${::prefix}* $name]} {
        append name _net
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc add_cell {name master anchor connections} {
    set master_object [[ord::get_db] findMaster $master]
    if {$master_object eq "NULL"} {
        error "cell $master not found"
    }
    set inst [odb::dbInst_create $::block $master_object $name]
    if {$inst eq "NULL"} {
        error "instance $name could not be created"
    }
    foreach {pin net} $connections {
        if {![string match *_p_odb__dbNet $net]} {
            set net [new_net $net]
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master has no pin $pin"
        }
        $iterm connect $net
    }
    lassign $anchor x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::new_insts $inst
    dict set ::anchors $inst $anchor
    return $inst
}

# A net of a buffer tree with room for more loads
# A scan enable or reset branch near the new flops may already drive the
# kit's limit of 8. Then the nearest net of the same buffer tree with room
# serves, or a copy of the reference's buffer on the nearest net of the tree
# with room for one more load.
proc is_buffer {inst} {
    regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

proc buffer_tree {net} {
    while {![catch {driver_of $net} driver] && [is_buffer $driver]} {
        set net [input_net $driver]
    }
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
                lappend nets [pin_net [$iterm getInst] X]
            }
        }
    }
    return $found
}

proc nearest_net {nets anchor room} {
    lassign $anchor x y
    set best ""
    set best_distance ""
    foreach net $nets {
        if {[leaf_sinks $net] + $room > 8 || [catch {driver_of $net} driver]} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

proc branch_with_room {reference count anchor name} {
    if {[leaf_sinks $reference] + $count <= 8} {
        return $reference
    }
    set tree [buffer_tree $reference]
    lassign [nearest_net $tree $anchor $count] best distance
    if {$best ne "" && $distance <= [dbu $::env(ECO_CLOCK_REACH)]} {
        note "branch: [$best getName] for $count loads beside [$reference getName]"
        return $best
    }
    lassign [nearest_net $tree $anchor 1] parent distance
    if {$parent eq ""} {
        error "no net of the tree of [$reference getName] has room"
    }
    set master [expr {[is_buffer [driver_of $reference]] ? [[[driver_of $reference] getMaster] getName] : "sg13g2_buf_4"}]
    add_cell $name $master $anchor [list A $parent X $name]
    note "branch: $name ($master) on [$parent getName], [microns $distance] um away, for $count loads"
    return [new_net $name]
}

# Event register beside the video input's frame state
# Synthesis recoded the input's state into four one-hot flops whose names
# do not follow the state codes. WAIT_SOF is the one that resets to 1 and
# REQUEST the one that drives sof_request, so START and ACTIVE, the states
# of a frame being written, are the other two.
set frame_states {}
set waiting {}
set requesting {}
foreach bit {0 1 2 3} {
    set flop [register u_video_in/state\[$bit\]]
    if {[string match {*_PN1_} [$flop getName]]} {
        lappend waiting $flop
    } elseif {[[pin_net $flop Q] getName] eq "sof_request"} {
        lappend requesting $flop
    } else {
        lappend frame_states [pin_net $flop Q]
    }
}
if {[llength $frame_states] != 2 || [llength $waiting] != 1 || [llength $requesting] != 1} {
    error "the input's state flops are not one-hot as expected"
}
set valid [port_logic_net vid_valid]
set ready [register_q u_video_in/u_input_station/in_ready]
set rows {}
set row_flops {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend rows [register_q u_video_in/row\[$bit\]]
    lappend row_flops [register u_video_in/row\[$bit\]]
}
set video_anchor [centroid $row_flops]
set video_reference [register u_video_in/format_error]

add_cell ${prefix}refused_offer sg13g2_nor2b_1 $video_anchor [list A $ready B_N $valid Y ${prefix}refused_offer]
add_cell ${prefix}row_low sg13g2_or4_1 $video_anchor [list A [lindex $rows 0] B [lindex $rows 1] \
    C [lindex $rows 2] D [lindex $rows 3] X ${prefix}row_low]
add_cell ${prefix}row_middle sg13g2_or4_1 $video_anchor [list A [lindex $rows 4] B [lindex $rows 5] \
    C [lindex $rows 6] D [lindex $rows 7] X ${prefix}row_middle]
add_cell ${prefix}row_above_0 sg13g2_or4_1 $video_anchor [list A ${prefix}row_low B ${prefix}row_middle \
    C [lindex $rows 8] D [lindex $rows 9] X ${prefix}row_above_0]
add_cell ${prefix}in_frame sg13g2_or2_1 $video_anchor [list A [lindex $frame_states 0] \
    B [lindex $frame_states 1] X ${prefix}in_frame]
add_cell ${prefix}refused_next sg13g2_and3_1 $video_anchor [list A ${prefix}refused_offer \
    B ${prefix}row_above_0 C ${prefix}in_frame X ${prefix}refused_next]
set event_flop [add_cell {u_video_in/pixel_refused$_DFF_PN0_} sg13g2_sdfrbpq_1 $video_anchor \
    [list D ${prefix}refused_next Q pixel_refused]]
[$event_flop findITerm RESET_B] connect [branch_with_room [pin_net $video_reference RESET_B] 1 $video_anchor \
    ${prefix}video_reset]

# Take the event through a channel
# The partitions block every layer, so a net between the strips gets a
# buffer at each end of the channel nearest to its ends, just outside the
# partition row, as the top's own nets do (flow/bpf_top/detours.tcl).
set partitions [instances_of $::env(BLOCK_MASTER)]
set row_bottom [lindex [lsort -integer [lmap inst $partitions {[$inst getBBox] yMin}]] 0]
set row_top [lindex [lsort -integer [lmap inst $partitions {[$inst getBBox] yMax}]] end]
set edges [lsort -integer -index 0 [lmap inst $partitions {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
set ring_x [lindex [centroid [list [register u_register_ring/format_errors\[0\]]]] 0]
set channel_x ""
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set x [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
    set length [expr {abs($x - [lindex $video_anchor 0]) + abs($x - $ring_x)}]
    if {$channel_x eq "" || $length < $channel_length} {
        set channel_x $x
        set channel_length $length
    }
}
add_cell ${prefix}strip_buffer_near sg13g2_buf_4 [list $channel_x [expr {$row_bottom - [dbu 5]}]] \
    [list A pixel_refused X ${prefix}strip_buffer_near]
add_cell ${prefix}strip_buffer_far sg13g2_buf_4 [list $channel_x [expr {$row_top + [dbu 5]}]] \
    [list A ${prefix}strip_buffer_near X ${prefix}strip_buffer_far]
set event [new_net ${prefix}strip_buffer_far]
note "event through the channel at x = [microns $channel_x] um"

# Address 0x12 beside the ring's address registers
set address {}
set address_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address [register_q u_register_ring/request_address\[$bit\]]
    lappend address_flops [register u_register_ring/request_address\[$bit\]]
}
set address_anchor [centroid $address_flops]
add_cell ${prefix}address_high_clear sg13g2_nor4_1 $address_anchor [list A [lindex $address 7] \
    B [lindex $address 6] C [lindex $address 5] D [lindex $address 3] Y ${prefix}address_high_clear]
add_cell ${prefix}address_low_clear sg13g2_nor2_1 $address_anchor [list A [lindex $address 2] \
    B [lindex $address 0] Y ${prefix}address_low_clear]
add_cell ${prefix}address_12 sg13g2_and4_1 $address_anchor [list A ${prefix}address_high_clear \
    B ${prefix}address_low_clear C [lindex $address 4] D [lindex $address 1] X ${prefix}address_12]
set address_12 [new_net ${prefix}address_12]

# Map 0x12 in the reply status
# Synthesis registered the decode of the address's low five bits in a flop
# of its own, loaded with request_address, and checks the high bits after
# it. Its input takes the low bits of 0x12 too, decoded from the address
# registers' inputs. The status flop's input is a mux whose other leg holds
# its own output, and the mux's data comes from a gate that reads the
# decode flop.
set status_flop [register u_register_ring/reply_status\[2\]]
set status_mux [driver_of [pin_net $status_flop D]]
if {![string match sg13g2_mux2_* [[$status_mux getMaster] getName]] ||
        [pin_net $status_mux A0] ne [pin_net $status_flop Q]} {
    error "reply_status\[2\] is not loaded through a hold mux"
}
set error_gate [driver_of [pin_net $status_mux A1]]
set decode_flops {}
foreach iterm [$error_gate getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
    }
    if {![catch {driver_of [$iterm getNet]} driver] && [string match sg13g2_sdf* [[$driver getMaster] getName]]} {
        lappend decode_flops $driver
    }
}
if {[llength $decode_flops] != 1} {
    error "no single decode flop behind the access error ([llength $decode_flops] found)"
}
set decode_flop [lindex $decode_flops 0]
set next_address {}
for {set bit 0} {$bit < 5} {incr bit} {
    lappend next_address [pin_net [register u_register_ring/request_address\[$bit\]] D]
}
set decode_anchor [$decode_flop getLocation]
add_cell ${prefix}next_low_clear sg13g2_nor3_1 $decode_anchor [list A [lindex $next_address 3] \
    B [lindex $next_address 2] C [lindex $next_address 0] Y ${prefix}next_low_clear]
add_cell ${prefix}next_low_12 sg13g2_and3_1 $decode_anchor [list A [lindex $next_address 4] \
    B [lindex $next_address 1] C ${prefix}next_low_clear X ${prefix}next_low_12]
set old_decode [pin_net $decode_flop D]
[$decode_flop findITerm D] disconnect
add_cell ${prefix}decode_12 sg13g2_or2_1 $decode_anchor [list A $old_decode B ${prefix}next_low_12 \
    X ${prefix}decode_12]
[$decode_flop findITerm D] connect [new_net ${prefix}decode_12]
note "status: [$decode_flop getName] decodes 0x12 too"

# Clearing write and read select beside the other counters
set counter_references {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend counter_references [register u_register_ring/format_errors\[$bit\]]
}
set counter_anchor [centroid $counter_references]
add_cell ${prefix}access sg13g2_nor2b_1 $counter_anchor [list A [register_q u_register_ring/acknowledge] \
    B_N [named_net u_register_ring/request_seen] Y ${prefix}access]
add_cell ${prefix}select_12 sg13g2_and2_1 $counter_anchor [list A ${prefix}access B $address_12 \
    X ${prefix}select_12]
add_cell ${prefix}clear_12 sg13g2_and3_1 $counter_anchor [list A ${prefix}access B $address_12 \
    C [register_q u_register_ring/request_header\[6\]] X ${prefix}clear_12]

# Counter
# Bit i toggles on an increment when every lower bit is 1. A clearing write
# loads the cycle's event into bit 0 and clears the rest.
set counts {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend counts [new_net "u_register_ring/refused_pixels\\\[$bit\\\]"]
}
set carry [lindex $counts 0]
for {set bit 2} {$bit < 8} {incr bit} {
    add_cell ${prefix}carry_$bit sg13g2_and2_1 $counter_anchor [list A $carry B [lindex $counts [expr {$bit - 1}]] \
        X ${prefix}carry_$bit]
    set carry ${prefix}carry_$bit
}
add_cell ${prefix}not_full sg13g2_nand2_1 $counter_anchor [list A $carry B [lindex $counts 7] Y ${prefix}not_full]
add_cell ${prefix}increment sg13g2_and2_1 $counter_anchor [list A $event B ${prefix}not_full X ${prefix}increment]
add_cell ${prefix}next_0 sg13g2_xor2_1 $counter_anchor [list A [lindex $counts 0] B ${prefix}increment \
    X ${prefix}next_0]
add_cell ${prefix}load_0 sg13g2_mux2_1 $counter_anchor [list A0 ${prefix}next_0 A1 $event S ${prefix}clear_12 \
    X ${prefix}load_0]
for {set bit 1} {$bit < 8} {incr bit} {
    set lower [expr {$bit == 1 ? [lindex $counts 0] : "${prefix}carry_$bit"}]
    add_cell ${prefix}toggle_$bit sg13g2_and2_1 $counter_anchor [list A ${prefix}increment B $lower \
        X ${prefix}toggle_$bit]
    add_cell ${prefix}keep_$bit sg13g2_xnor2_1 $counter_anchor [list A [lindex $counts $bit] \
        B ${prefix}toggle_$bit Y ${prefix}keep_$bit]
    add_cell ${prefix}load_$bit sg13g2_nor2_1 $counter_anchor [list A ${prefix}clear_12 B ${prefix}keep_$bit \
        Y ${prefix}load_$bit]
}
set counter_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
    set reference [lindex $counter_references $bit]
    lappend counter_flops [add_cell "u_register_ring/refused_pixels\\\[$bit\\\]\$_DFFE_PN0P_" sg13g2_sdfrbpq_1 \
        $counter_anchor [list D ${prefix}load_$bit Q [lindex $counts $bit]]]
}
set counter_reset [branch_with_room [pin_net [lindex $counter_references 0] RESET_B] 8 $counter_anchor \
    ${prefix}counter_reset]
foreach flop $counter_flops {
    [$flop findITerm RESET_B] connect $counter_reset
}

# Read data of 0x12
# At an access to 0x12 the old read select gives 0, so the count is ORed in.
for {set bit 0} {$bit < 8} {incr bit} {
    set hold_flop [register u_register_ring/read_data_hold\[$bit\]]
    set old_data [pin_net $hold_flop D]
    [$hold_flop findITerm D] disconnect
    add_cell ${prefix}read_$bit sg13g2_a21o_1 [$hold_flop getLocation] [list A1 ${prefix}select_12 \
        A2 [lindex $counts $bit] B1 $old_data X ${prefix}read_$bit]
    [$hold_flop findITerm D] connect [new_net ${prefix}read_$bit]
}
# Give the counter a leaf of its own
# The leaves of the ring's registers lack room for eight more sinks, so a
# copy of the leaf buffer of the counters beside it joins the same parent
# net, which gives the new flops the latency of their neighbours.
set sibling_leaf [pin_net [lindex $counter_references 0] CLK]
set sibling [driver_of $sibling_leaf]
set parent [input_net $sibling]
if {![ungated $sibling_leaf]} {
    error "the counters' leaf [$sibling_leaf getName] is gated"
}
if {[leaf_sinks $parent] >= 8} {
    error "parent [$parent getName] of the counters' leaf has no room"
}
add_cell ${prefix}counter_clock [[$sibling getMaster] getName] $counter_anchor \
    [list A $parent X ${prefix}counter_clock]
set counter_leaf [new_net ${prefix}counter_clock]
$counter_leaf setSigType CLOCK
foreach flop $counter_flops {
    [$flop findITerm CLK] connect $counter_leaf
}
note "clock: counter on a copy of [$sibling getName] ([[$sibling getMaster] getName]) on [$parent getName], beside [$sibling_leaf getName]"

set flop_count [llength [lsearch -all -glob [lmap inst $new_insts {[$inst getMaster] getName}] sg13g2_sdf*]]
note "cells created: [llength $new_insts], $flop_count of them flops"
global_connect

# Read the chains
set chains {}
set throughs {}
set chain_file [open $::env(ECO_START).chains]
set header [gets $chain_file]
while {[gets $chain_file line] >= 0} {
    if {[regexp {^chain (\S+) (\S+) (\S+) (\d+)} $line -> scan_in scan_out clock length]} {
        lappend chains [list $scan_in $scan_out $clock {}]
    } elseif {[string match "through *" $line]} {
        lappend throughs $line
    } elseif {[string match "  *" $line]} {
        set chain [lindex $chains end]
        lset chain 3 [concat [lindex $chain 3] [list [string trim $line]]]
        lset chains end $chain
    }
}
close $chain_file

# Splice new flops into the nearest chain of their clock
# The flops go in between a chain flop A and the flop B after it: the net
# into B's scan input now feeds the first new flop, and the last new flop's
# output feeds B. Chains of the top's clk domain only.
proc splice {flops} {
    lassign [centroid $flops] x y
    set best ""
    set best_distance ""
    for {set index 0} {$index < [llength $::chains]} {incr index} {
        lassign [lindex $::chains $index] scan_in scan_out clock members
        if {$clock ne "clk"} {
            continue
        }
        for {set position 0} {$position < [llength $members] - 1} {incr position} {
            set inst [$::block findInst [lindex $members $position]]
            if {$inst eq "NULL"} {
                error "chain flop [lindex $members $position] not found"
            }
            lassign [$inst getLocation] inst_x inst_y
            set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $index $position]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no clk chain to splice into"
    }
    lassign $best index position
    lassign [lindex $::chains $index] scan_in scan_out clock members
    set after [$::block findInst [lindex $members $position]]
    set before [$::block findInst [lindex $members [expr {$position + 1}]]]
    set link [pin_net $before SCD]
    set enable [branch_with_room [pin_net $after SCE] [llength $flops] [centroid $flops] \
        $::prefix[lindex $::scan_branch_names [llength $::spliced]]]
    lappend ::spliced $flops
    [$before findITerm SCD] disconnect
    foreach flop $flops {
        [$flop findITerm SCD] connect $link
        [$flop findITerm SCE] connect $enable
        set link [pin_net $flop Q]
    }
    [$before findITerm SCD] connect $link
    set names [lmap flop $flops {$flop getName}]
    lset ::chains $index 3 [linsert $members [expr {$position + 1}] {*}$names]
    note "chain $scan_in: [llength $flops] flops after [$after getName], [microns $best_distance] um away, now [expr {[llength $members] + [llength $flops]}] flops"
    return [list [$after getName] [$before getName]]
}
set scan_branch_names {video_scan_enable counter_scan_enable}
set spliced {}
set event_link [splice [list $event_flop]]
set counter_link [splice $counter_flops]

# Hang the new flops on the clock tree
# Each joins the leaf with room for a sink (the kit's fanout limit of 8) that
# lies nearest among the leaves of the registers it works with, so that it
# gets their latency.
proc hang_on_leaf {flop references} {
    lassign [$flop getLocation] x y
    set best ""
    set best_distance ""
    foreach reference $references {
        set leaf [pin_net $reference CLK]
        if {[leaf_sinks $leaf] >= 8 || ![ungated $leaf]} {
            continue
        }
        lassign [[driver_of $leaf] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance <= [dbu $::env(ECO_CLOCK_REACH)] && ($best eq "" || $distance < $best_distance)} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf with room within $::env(ECO_CLOCK_REACH) um of [$flop getName]"
    }
    [$flop findITerm CLK] connect $best
    note "clock: [$flop getName] on [$best getName] ([leaf_sinks $best] sinks), driver [microns $best_distance] um away"
    return $best
}

set video_references [concat $row_flops [list $video_reference] [lmap bit {0 1 2 3} {register u_video_in/state\[$bit\]}]]
set flop_leaves [dict create]
dict set flop_leaves $event_flop [hang_on_leaf $event_flop $video_references]
foreach flop $counter_flops {
    dict set flop_leaves $flop $sibling_leaf
}
set new_flops [concat [list $event_flop] $counter_flops]

# Legalize the new cells
# Every start cell is locked, so that only the new cells move into free sites.
foreach inst $new_insts {
    lassign [dict get $anchors $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {300 300}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_insts {
    lassign [dict get $anchors $inst] x y
    lassign [$inst getLocation] placed_x placed_y
    set moved [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
    puts $report [format "placed %-48s %-16s at %9.2f %8.2f, %6.1f um from its anchor" [$inst getName] \
        [[$inst getMaster] getName] [microns $placed_x] [microns $placed_y] [microns $moved]]
}
foreach {name entry} $start_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [lindex $entry 1]} {
        error "start cell $name moved"
    }
}

# Free the wires of every net on a new cell
# A routed wire that ends short of a new pin would be read as a broken piece
# by the router, so these nets are routed whole again.
set touched_nets {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched_nets $net] < 0} {
            lappend touched_nets $net
        }
    }
}
foreach net [concat [list $old_decode] [lmap name [concat $event_link $counter_link] {pin_net [$block findInst $name] SCD}]] {
    if {[lsearch -exact $touched_nets $net] < 0} {
        lappend touched_nets $net
    }
}
set rerouted 0
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
note "nets to route: [llength $touched_nets], of which $rerouted had wires"
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/6_final_eco_congestion.rpt

# Read the new sinks' arrival before routing
# Each must arrive within the arrivals of the other sinks of its leaf, or of
# the leaf that its own leaf copies, widened by ECO_CLOCK_TOLERANCE, since
# the flat skew margin is small.
estimate_parasitics -global_routing
set late 0
foreach flop $new_flops {
    set leaf [dict get $flop_leaves $flop]
    set others {}
    foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getInst] ne $flop} {
            lappend others [get_property [get_pins [$iterm getName]] arrival_max_rise]
        }
    }
    set others [lsort -real $others]
    set arrival [get_property [get_pins [[$flop findITerm CLK] getName]] arrival_max_rise]
    set low [expr {[lindex $others 0] - $::env(ECO_CLOCK_TOLERANCE)}]
    set high [expr {[lindex $others end] + $::env(ECO_CLOCK_TOLERANCE)}]
    set verdict [expr {$arrival >= $low && $arrival <= $high ? "within" : "OUTSIDE"}]
    note [format "arrival %-44s %.3f ns, leaf sinks %.3f to %.3f ns: %s" [$flop getName] $arrival \
        [lindex $others 0] [lindex $others end] $verdict]
    if {$verdict ne "within"} {
        incr late
    }
}
if {$late} {
    error "$late new clock sinks arrive outside their leaf's spread"
}
report_stage

# Route the changed nets
set route_args [list -output_drc $::env(BUILD_DIR)/6_final_eco_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1]
set_routing_layers -signal Metal1-$::env(MAX_ROUTING_LAYER)
detailed_route {*}$route_args

# Time the routed wires
# Extraction drops the router's patches from the database that it runs in,
# so it runs in a session of its own, and this one reads its parasitics.
# Each corner's capacitance is scaled as sign-off scales the kit's rules.
proc extract_routed {tag} {
    set database $::env(BUILD_DIR)/6_final_$tag.odb
    write_db $database
    set script [open $::env(BUILD_DIR)/6_final_extract.tcl w]
    puts $script "read_lef $::env(TECH_LEF)"
    puts $script "read_lef $::env(SC_LEF)"
    foreach lef $::env(ADDITIONAL_LEFS) {
        puts $script "read_lef $lef"
    }
    puts $script "read_db $database"
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    foreach corner $::env(CORNERS) {
        set factor [dict get $::env(EXTRACTION_SCALE) $corner]
        puts $script "adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor"
        puts $script "write_spef $::env(BUILD_DIR)/6_final_${tag}_$corner.spef"
    }
    close $script
    exec openroad -exit -no_init -no_splash $::env(BUILD_DIR)/6_final_extract.tcl >@ stdout 2>@ stderr
    file delete $database
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(BUILD_DIR)/6_final_${tag}_$corner.spef
    }
}

# Report the new paths
# Every endpoint that a new cell reaches or feeds, setup and hold at each corner.
proc new_endpoints {} {
    set pins {}
    foreach inst $::new_insts {
        if {[$inst findITerm D] ne "NULL"} {
            lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
        }
    }
    foreach bit {0 1 2 3 4 5 6 7} {
        lappend pins [get_pins [[[register u_register_ring/read_data_hold\[$bit\]] findITerm D] getName]]
    }
    foreach name [concat $::event_link $::counter_link] {
        lappend pins [get_pins [[[$::block findInst $name] findITerm SCD] getName]]
    }
    foreach inst [list [register u_register_ring/reply_status\[2\]] $::decode_flop] {
        lappend pins [get_pins [[$inst findITerm D] getName]]
    }
    return $pins
}

proc report_new_paths {} {
    set endpoints [new_endpoints]
    foreach corner $::env(CORNERS) {
        foreach kind {max min} {
            set paths [find_timing_paths -to $endpoints -path_delay $kind -scenes $corner -group_path_count 1000 -endpoint_path_count 1]
            set worst ""
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            note [format "new paths, %s %s: %d endpoints, worst slack %s ns" $corner \
                [expr {$kind eq "max" ? "setup" : "hold"}] [llength $paths] $worst]
        }
    }
}

# Legalize and route what changed
# Cells that were not in the list given, or whose cell changed, are new or
# resized; every other cell is locked while they are legalized, and the nets
# on them are routed again. The caller started the incremental route.
proc settle_changes {before label} {
    set touched {}
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend touched $inst
            if {[lsearch -exact $::new_insts $inst] < 0} {
                lappend ::new_insts $inst
            }
        }
    }
    detailed_placement -max_displacement {300 300}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set nets {}
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[lsearch -exact $::touched_nets $net] < 0} {
            lappend ::touched_nets $net
        }
    }
    note "$label touched [llength $touched] cells, rerouting [llength $nets] nets"
    global_route -end_incremental -allow_congestion
    detailed_route {*}$::route_args
}

proc cell_masters {} {
    set masters [dict create]
    foreach inst [$::block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc endpoint_slack {pin kind corner} {
    set paths [find_timing_paths -to $pin -path_delay $kind -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

extract_routed routed
report_stage
report_new_paths

# Pad the new paths' hold
# Sign-off extracts on its own, and its hold figures lie a few hundredths of
# a ns from the flow's, so a new data or scan endpoint with less than
# ECO_HOLD_MARGIN of hold at the fast corner gets a delay cell in front of
# it, where its setup slack at slow leaves a nanosecond.
set pads {}
foreach group [new_endpoints] {
    foreach pin $group {
        set name [get_full_name $pin]
        if {![regexp {/(D|SCD)$} $name]} {
            continue
        }
        set hold [endpoint_slack $pin min fast]
        if {$hold eq "" || $hold >= $::env(ECO_HOLD_MARGIN)} {
            continue
        }
        set setup [endpoint_slack $pin max slow]
        if {$setup ne "" && $setup < 1.0} {
            note [format "hold of %s is %.3f ns, not padded: setup %.3f ns" $name $hold $setup]
            continue
        }
        note [format "hold of %s is %.3f ns: padded" $name $hold]
        lappend pads $name
    }
}
if {[llength $pads]} {
    set before [cell_masters]
    global_route -start_incremental
    set count 0
    foreach name $pads {
        incr count
        set pin [get_pins $name]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -location [list [microns $x] [microns $y]] \
            -buffer_name ${prefix}hold_$count -net_name ${prefix}hold_${count}_net
    }
    settle_changes $before "hold padding"
    extract_routed padded
    report_new_paths
}

# Repair what the ECO broke
# The start met setup and hold at sign-off, so repair runs only when the
# extracted wires show a miss, with no margin, and the cells that it adds
# or resizes are legalized and routed like the ECO's own.
set repair_rounds 2
for {set round 1} {$round <= $repair_rounds} {incr round} {
    if {[sta::worst_slack_cmd max] >= 0.0 && [sta::worst_slack_cmd min] >= 0.0} {
        note "setup and hold met on the extracted wires"
        break
    }
    note "repair round $round: setup [sta::worst_slack_cmd max], hold [sta::worst_slack_cmd min] ns"
    set before [cell_masters]
    global_route -start_incremental
    set_dont_use $::env(ECO_DONT_USE)
    repair_timing -setup -setup_margin 0.0
    unset_dont_use $::env(ECO_DONT_USE)
    set_dont_use $::env(DONT_USE_CELLS)
    repair_timing -hold -hold_margin 0.0 -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    settle_changes $before "repair round $round"
    extract_routed round$round
    report_new_paths
}

# Repair antennas on the rerouted nets
set antenna_rounds $::env(ANTENNA_ROUNDS)
for {set antenna 0} {$antenna < $antenna_rounds && [check_antennas]} {incr antenna} {
    set before [llength [$block getInsts]]
    repair_antennas -allow_congestion
    foreach inst [$block getInsts] {
        if {![dict exists $start_insts [$inst getName]] && [lsearch -exact $new_insts $inst] < 0} {
            lappend new_insts $inst
        }
    }
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(BUILD_DIR)/6_final_eco_antennas.rpt

# Put the fillers back
# A start filler goes back, with its name, cell and place, where no new cell
# covers it. What is left of a covered filler's span beside the new cells
# gets fillers of its own, widest first.
set rows [dict create]
foreach inst $new_insts {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_masters [lsort -decreasing -integer -index 0 [lmap name $::env(FILL_CELLS) {
    set master [[ord::get_db] findMaster $name]
    list [$master getWidth] $master
}]]
set restored 0
set removed {}
set gap_fillers 0
foreach filler $fillers {
    lassign $filler name master x y orient
    set master_object [[ord::get_db] findMaster $master]
    set right [expr {$x + [$master_object getWidth]}]
    set spans {}
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            lassign $span low high
            if {$x < $high && $right > $low} {
                lappend spans $span
            }
        }
    }
    if {![llength $spans]} {
        set inst [odb::dbInst_create $block $master_object $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
        continue
    }
    lappend removed $name

    # Fill the free parts of the span
    set free [list [list $x $right]]
    foreach span $spans {
        lassign $span low high
        set pieces {}
        foreach piece $free {
            lassign $piece start end
            if {$low > $start} {
                lappend pieces [list $start [expr {min($end, $low)}]]
            }
            if {$high < $end} {
                lappend pieces [list [expr {max($start, $high)}] $end]
            }
        }
        set free {}
        foreach piece $pieces {
            if {[lindex $piece 1] > [lindex $piece 0]} {
                lappend free $piece
            }
        }
    }
    foreach piece $free {
        lassign $piece start end
        while {$start < $end} {
            set placed 0
            foreach entry $fill_masters {
                lassign $entry width fill_master
                if {$start + $width <= $end} {
                    set inst [odb::dbInst_create $block $fill_master ${prefix}FILLER_${y}_$start]
                    $inst setOrient $orient
                    $inst setLocation $start $y
                    $inst setPlacementStatus PLACED
                    set start [expr {$start + $width}]
                    incr gap_fillers
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                error "a gap of [microns [expr {$end - $start}]] um at $start, $y fits no filler"
            }
        }
    }
}
global_connect
check_placement -verbose
note "fillers: $restored put back, [llength $removed] removed under new cells, $gap_fillers added in the gaps"

# Count the change
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name]} {
        incr added
        continue
    }
    lassign [dict get $start_insts $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation]} {
        incr moved
    }
}
set gone [expr {[dict size $start_insts] - ([llength [$block getInsts]] - $added)}]
note "change: $added cells added, $gone removed, $resized resized, $moved moved, [llength $touched_nets] nets routed again"

# Write the chains
set chain_file [open $::env(BUILD_DIR)/6_final.chains w]
puts $chain_file $header
foreach chain $chains {
    lassign $chain scan_in scan_out clock members
    puts $chain_file "chain $scan_in $scan_out $clock [llength $members]"
    foreach member $members {
        puts $chain_file "  $member"
    }
}
foreach line $throughs {
    puts $chain_file $line
}
close $chain_file

# Write the database
set final $::env(BUILD_DIR)/6_final
write_db $final.odb
write_def $final.def
write_verilog $final.v
write_verilog -include_pwr_gnd $final.pwr.v
write_sdc $final.sdc
close $report

# Extract and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final.spef
foreach {corner factor} $::env(EXTRACTION_SCALE) {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef ${final}_$corner.spef
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${final}_$corner.spef
}
report_stage
report_clock_latency -include_internal_latency -digits 3
report_clock_skew -setup -include_internal_latency -digits 3
