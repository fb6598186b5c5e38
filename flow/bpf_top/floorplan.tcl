# Top-level floorplan

source $::env(FLOW_DIR)/common.tcl

# Read the netlist
read_libraries
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Size the die
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

# Lay tracks on the cell grid
# The platform's tracks miss the cells' pitches, which slows the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Clean up the synthesis netlist
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# Place the partitions in one row
# Partition p owns columns 240p to 240p+239, so the row runs west to east in
# instance order, with plain channels between neighbours.
set partitions [instances_of bpf_partition]
if {[llength $partitions] != 4} {
    error "expected 4 partitions, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set partition_width [microns [$master getWidth]]
set x $margin
set y $::env(SOUTH_STRIP)
foreach inst $partitions {
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts "placed [$inst getName] R0 at $x $y"
    set x [expr {$x + $partition_width + $::env(PARTITION_CHANNEL)}]
}
set top_edge [expr {$y + [microns [$master getHeight]] + $::env(NORTH_STRIP)}]
if {abs($top_edge - $height) > 1.0 || $x - $::env(PARTITION_CHANNEL) > $width - $margin + 0.01} {
    error "partition row does not match the die ($x, $top_edge)"
}

# Keep cells off the partition edges
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
set block [ord::get_db_block]
foreach inst $partitions {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
        [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]
}

# Keep the channels between partitions plain
# The blockage spans the partition row, so no repair or tree buffer lands in
# a channel. Wires still cross it.
set previous {}
foreach inst $partitions {
    set box [$inst getBBox]
    if {$previous ne ""} {
        odb::dbBlockage_create $block [$previous xMax] [$box yMin] [$box xMin] [$box yMax]
    }
    set previous $box
}

# Hold the units in their strips
# The partitions block Metal1 to Metal5, so the strips reach each other only
# through the channels. Left free, the placer spreads the arbiter and the
# sequencer over both strips and their nets overflow over the partitions.
# Every cell is given a strip, since a cell outside both regions finds no
# room at global placement. Cells of the top module itself follow the
# majority of their neighbours.
proc strip_of {name} {
    foreach pattern $::env(NORTH_UNITS) {
        if {[string match $pattern $name]} {
            return north
        }
    }
    foreach pattern $::env(SOUTH_UNITS) {
        if {[string match $pattern $name]} {
            return south
        }
    }
    return ""
}

set first [lindex $partitions 0]
set row_bottom [[$first getBBox] yMin]
set row_top [[$first getBBox] yMax]
set core [$block getCoreArea]
set strip_boxes [dict create \
    north [list [$core xMin] [expr {$row_top + [dbu $halo]}] [$core xMax] [$core yMax]] \
    south [list [$core xMin] [$core yMin] [$core xMax] [expr {$row_bottom - [dbu $halo]}]]]
set groups [dict create]
dict for {strip box} $strip_boxes {
    set region [odb::dbRegion_create $block ${strip}_strip]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    dict set groups $strip [odb::dbGroup_create $region ${strip}_units]
}

set strip_of_inst [dict create]
set glue {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set strip [strip_of [$inst getName]]
    if {$strip eq ""} {
        lappend glue $inst
    } else {
        dict set strip_of_inst [$inst getName] $strip
    }
}
for {set round 0} {$round < 3} {incr round} {
    set left {}
    foreach inst $glue {
        set votes [dict create north 0 south 0]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {[dict exists $strip_of_inst $name]} {
                    dict incr votes [dict get $strip_of_inst $name]
                }
            }
        }
        if {[dict get $votes north] + [dict get $votes south] == 0 && $round < 2} {
            lappend left $inst
            continue
        }
        set strip [expr {[dict get $votes north] > [dict get $votes south] ? "north" : "south"}]
        dict set strip_of_inst [$inst getName] $strip
    }
    set glue $left
}
set counts [dict create north 0 south 0]
foreach inst [$block getInsts] {
    if {[dict exists $strip_of_inst [$inst getName]]} {
        set strip [dict get $strip_of_inst [$inst getName]]
        [dict get $groups $strip] addInst $inst
        dict incr counts $strip
    }
}
puts "cells held in the north strip [dict get $counts north], south strip [dict get $counts south]"

# Assign pins by edge
# Each partition's DMD slice leaves the south edge under its own partition,
# and the frame-memory ports gather at the centre of the north edge.
set centre [expr {$width / 2.0}]
foreach inst $partitions index {0 1 2 3} {
    set box [$inst getBBox]
    set slice {}
    for {set bit [expr {40 * $index}]} {$bit < 40 * ($index + 1)} {incr bit} {
        lappend slice "dmd_data\[$bit\]"
    }
    set_io_pin_constraint -pin_names [get_ports $slice] \
        -region bottom:[microns [$box xMin]]-[microns [$box xMax]]
}
set dmd_control [delete_from_list [get_ports dmd_*] [get_ports dmd_data*]]
set_io_pin_constraint -pin_names [concat $dmd_control [get_ports {clk rst_n}]] \
    -region bottom:[expr {$centre - 300}]-[expr {$centre + 300}]
set_io_pin_constraint -pin_names [get_ports fm_*] -region top:[expr {$centre - 1000}]-[expr {$centre + 1000}]
# The west pins stay beside their strips, since partition 0 stands 5 um from
# the west edge and leaves no room to reach a strip along it.
set_io_pin_constraint -pin_names [get_ports {vid_* scan_*}] -region left:0-[microns $row_bottom]
set_io_pin_constraint -pin_names [get_ports {ring_*}] -region left:[microns $row_top]-$height
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 1.0 -corner_avoidance 10

save_stage
