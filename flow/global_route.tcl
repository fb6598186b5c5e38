# Global routing

source $::env(FLOW_DIR)/common.tcl
load_stage 4_cts
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
flow_limits
set_dont_use $::env(DONT_USE_CELLS)

# Check the hardened blocks' antenna data
if {[info exists ::env(BLOCK_MASTER)]} {
    source $::env(FLOW_DIR)/block_antennas.tcl
}

# Route around the level's obstacles
set detours $::env(FLOW_DIR)/$::env(DESIGN_NAME)/detours.tcl
if {[file exists $detours]} {
    source $detours
}

# Repeat the clock wires that the detours made
# A detour's clock buffer stands in the column and drives loads in other bands
# up to 1.3 mm away.
source $::env(FLOW_DIR)/clock_procs.tcl
proc detour_net {net} {
    string match detour_net_* [$net getName]
}
repeat_clock_wires grt detour_net

# Set layers and capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock [lindex $::env(CLOCK_LAYERS) 0]-[lindex $::env(CLOCK_LAYERS) end]
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route
# The router's rounds against overflow are capped at GRT_ITERATIONS, because
# routes that cross the SRAM stack do not converge; the congestion report
# then shows what is left.
set congestion $::env(BUILD_DIR)/5_1_grt_congestion.rpt
pin_access
global_route -congestion_report_file $congestion -congestion_iterations $::env(GRT_ITERATIONS) \
    -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage

# Repair on routed parasitics
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
# The wires grow between here and extraction, so hold is repaired with the
# level's routing margin, and a repair that reaches HOLD_BUFFER_PERCENT of
# the cell count leaves the rest to sign-off.
if {[catch {repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) \
        -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
    puts "hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement -max_displacement {1000 800}
global_route -end_incremental -congestion_report_file $congestion \
    -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion

# Repair antennas
# The margin keeps the ratio well under the rule after detailed routing
# lengthens the wires. When the global route ends with overflow, the repair
# marks every guide that it writes as congested and detailed_route refuses
# them (DRT-0352), so the repair allows congestion as the route did.
if {![info exists ::env(ANTENNA_REPAIR)] || $::env(ANTENNA_REPAIR)} {
    repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
    detailed_placement -max_displacement {1000 800}
    global_connect
}
check_antennas -report_file $::env(BUILD_DIR)/5_1_grt_antennas.rpt
check_placement -verbose
global_connect

# Report
estimate_parasitics -global_routing
report_stage

save_stage
