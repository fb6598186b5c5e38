# Scan flop replacement

source $::env(FLOW_DIR)/common.tcl
load_stage 2_1_floorplan

# Swap every flop for its scan twin
# This must run before the power grid is built, since scan_replace fails on
# an IHP database that already holds the grid. Chains are stitched after
# placement.
set before [llength [all_registers -cells]]
scan_replace
set scan_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
        incr scan_cells
    }
}
puts "sequential cells $before, scan flops $scan_cells"

# Tie every scan enable to the port
# Chains are stitched later, but the enable net is complete now, so that the
# flow buffers it and repairs hold on the shift paths.
set block [ord::get_db_block]
set enable [$block findNet scan_en]
set tied 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
        $pin connect $enable
        incr tied
    }
}
puts "scan enables tied $tied"

save_stage
