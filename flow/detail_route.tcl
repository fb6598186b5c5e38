# Detailed routing

source $::env(FLOW_DIR)/common.tcl
load_stage 5_1_grt
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Route
# Signals stay at or below MAX_ROUTING_LAYER.
set_routing_layers -signal Metal1-$::env(MAX_ROUTING_LAYER)
set violations $::env(BUILD_DIR)/5_2_route_drc.rpt
set route_args [list -output_drc $violations -or_seed $::env(OR_SEED) \
    -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1]
detailed_route {*}$route_args

# Repair antennas
# Detailed routing lengthens some wires past the margin kept at global
# routing, so diodes are added where the rule breaks and the router runs again,
# for up to ANTENNA_ROUNDS rounds (3 unless set). The repair allows
# congestion, because any overflow left in its global route would mark the
# new guides as congested and stop the router (DRT-0352).
set rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 3}]
for {set round 0} {$round < $rounds && [check_antennas]} {incr round} {
    repair_antennas -allow_congestion
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(BUILD_DIR)/5_2_route_antennas.rpt
global_connect

save_stage
