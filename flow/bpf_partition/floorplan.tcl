# Partition floorplan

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

# Stack the SRAMs in the middle of the width
# The SRAMs stand in two back-to-back pairs, centred across the width, so that
# a logic column runs on each side of the stack. SRAM 0 faces the south strip,
# SRAMs 1 and 2 face the middle channel and SRAM 3 faces the upper region.
# Each band between them opens into both columns, so a net between bands or
# out of a band has two ways round the stack, on Metal3 at either mouth and
# upright on Metal2 and Metal4 in either column. Pins lie on the bottom edge
# in R0, so the mirrored copies face north.
set srams [instances_of $::env(SRAM)]
if {[llength $srams] != 4} {
    error "expected 4 SRAMs of $::env(SRAM), found [llength $srams]"
}
set core [[ord::get_db_block] getCoreArea]
set core_top [microns [$core yMax]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_left [microns [$core xMin]]
set halo $::env(MACRO_HALO)
set row 3.78
set site 0.48
set master [[lindex $srams 0] getMaster]
set sram_width [microns [$master getWidth]]
set sram_height [microns [$master getHeight]]
set x [expr {$core_left + floor(($core_right - $core_left - $sram_width) / 2 / $site) * $site}]
set y [expr {$core_bottom + ceil(($::env(SOUTH_STRIP) + $halo) / $row) * $row}]
set gaps [list [expr {2 * $halo}] [expr {$::env(SRAM_CHANNEL) + 2 * $halo}] [expr {2 * $halo}]]
set channel_bottom 0
set channel_top 0
foreach inst $srams orient {R0 MX R0 MX} gap [concat $gaps 0] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts "placed [$inst getName] $orient at $x $y"
    if {$orient eq "MX" && $channel_bottom == 0} {
        set channel_bottom [expr {$y + $sram_height + $halo}]
    }
    set y [expr {$y + $sram_height + ceil($gap / $row) * $row}]
    if {$orient eq "MX" && $channel_top == 0} {
        set channel_top [expr {$y - $halo}]
    }
}
if {$y - $sram_height > $core_top - $halo} {
    error "SRAM stack does not fit the core"
}

# Keep cells off the SRAM edges
set block [ord::get_db_block]
foreach inst $srams {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - [dbu $halo], [$core xMin])}] [expr {[$box yMin] - [dbu $halo]}] \
        [expr {min([$box xMax] + [dbu $halo], [$core xMax])}] [expr {[$box yMax] + [dbu $halo]}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep the middle channel for the SRAM faces
# The channel is closed by SRAMs above and below, so a clock or signal net
# from inside it to any other band must go round through a column. Only the
# cells at the two faces stay in it: the read capture flops and the ties.
set face $::env(SRAM_FACE_DEPTH)
if {$channel_top - $channel_bottom > 2 * $face} {
    odb::dbBlockage_create $block [dbu $x] [dbu [expr {$channel_bottom + $face}]] \
        [dbu [expr {$x + $sram_width}]] [dbu [expr {$channel_top - $face}]]
}

# Pin the diffuser error hop
# err_in on the west edge and err_out on the east edge stand at the same
# heights, so that the hop across the channel to the next partition is straight.
# Each pin is centred half its length inside the edge, to keep it in the die.
set pitch 1.26
set inset 0.6
# They stand in the middle channel, which is open from edge to edge, so that
# the error path runs straight across the partition on Metal3.
set err_y [expr {round(($channel_bottom + $channel_top) / 2 / 0.42) * 0.42 - 5 * $pitch}]
foreach {west east} {err_in_valid err_out_valid err_in_parity err_out_parity} {
    place_pin -pin_name $west -layer Metal3 -location [list $inset $err_y] -pin_size {1.2 0.3}
    place_pin -pin_name $east -layer Metal3 -location [list [expr {$width - $inset}] $err_y] -pin_size {1.2 0.3}
    set err_y [expr {$err_y + $pitch}]
}
for {set bit 0} {$bit < 6} {incr bit} {
    place_pin -pin_name "err_in\[$bit\]" -layer Metal3 -location [list $inset $err_y] -pin_size {1.2 0.3}
    place_pin -pin_name "err_out\[$bit\]" -layer Metal3 -location [list [expr {$width - $inset}] $err_y] -pin_size {1.2 0.3}
    set err_y [expr {$err_y + $pitch}]
}

# Assign the other pins by edge
set north [get_ports {fmw_* fmr_*}]
set south [get_ports {pix_* load_* fetch_* plane_* clk rst_n frame_* wr_idle first_partition scan_*}]
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 1.0 -corner_avoidance 20

save_stage
