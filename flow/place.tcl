# Global placement

source $::env(FLOW_DIR)/common.tcl
load_stage 2_floorplan
flow_limits

# Routing layers for estimates
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Buffer the ports
# Every port meets a buffer of its own before any logic, so the views see
# one known load and drive at each pin.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports -inputs -outputs

# Place
set block [ord::get_db_block]
set strips [dict create]
foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    dict set strips [$group getName] [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$group getInsts]]
}

# Release the regions
# The global placer counts every fixed cell of the die against each region,
# so a region beside the partitions reads a negative free area and the
# placer diverges. The legalizer would also keep repair and tree buffers out
# of rows that all belong to regions. Strips are kept by blockages instead.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
global_placement -density $::env(PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1

# Move each cell into its strip
# The placer starts every cell at the middle of the die, over the partition
# row, and spreads each one to whichever strip is nearer, so thousands of
# cells land in the wrong strip. Each such cell keeps its x and moves into its
# own strip, and a second global placement from there spreads the cells
# within their strips, since the partition row between them is a wall.
if {[dict size $strips]} {
    # Give each cell that the placer's own repair added the nearer strip
    set held {}
    dict for {name strip} $strips {
        foreach inst [lindex $strip 1] {
            dict set held $inst 1
        }
    }
    foreach inst [$block getInsts] {
        if {[dict exists $held $inst] || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set nearest ""
        set nearest_distance 1e18
        dict for {name strip} $strips {
            lassign [lindex $strip 0] x0 y0 x1 y1
            set distance [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
            if {$distance < $nearest_distance} {
                set nearest $name
                set nearest_distance $distance
            }
        }
        dict set strips $nearest [list [lindex [dict get $strips $nearest] 0] \
            [concat [lindex [dict get $strips $nearest] 1] [list $inst]]]
    }
    set moved 0
    dict for {name strip} $strips {
        lassign [lindex $strip 0] x0 y0 x1 y1
        foreach inst [lindex $strip 1] {
            lassign [$inst getLocation] x y
            set height [[$inst getMaster] getHeight]
            set clamped [expr {min(max($y, $y0), $y1 - $height)}]
            if {$clamped != $y} {
                $inst setLocation $x $clamped
                incr moved
            }
        }
    }
    puts "cells moved into their strips $moved"
    global_placement -density $::env(PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1 \
        -skip_initial_place
}

# Buffer long and high-fanout nets
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 30

# Legalize
# Repair buffers on nets between the top's strips can land over a partition,
# far beyond the legalizer's default reach.
if {[info exists ::env(PLACE_MAX_DISPLACEMENT)]} {
    detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
} else {
    detailed_placement
}
global_connect
estimate_parasitics -placement

# Report timing
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -sort_by_slack -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
    > $::env(BUILD_DIR)/3_place_paths.rpt
report_design_area

save_stage

# Check the placed database
source $::env(FLOW_DIR)/checks.tcl
