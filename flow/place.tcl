# Global placement

source $::env(FLOW_DIR)/common.tcl
load_stage 2_floorplan

# Routing layers for estimates
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Place
set_dont_use $::env(DONT_USE_CELLS)
global_placement -density $::env(PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1

# Buffer long and high-fanout nets
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Legalize
detailed_placement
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
