# Clock tree

source $::env(FLOW_DIR)/common.tcl
load_stage 3_stitch
set_dont_use $::env(DONT_USE_CELLS)

# Build the tree
# Clock nets are routed on CLOCK_LAYERS, whose resistance is a quarter of the
# platform's estimate for clock wires. The kit's fanout limit of 8 binds the
# clock nets too, so leaves are clustered by 8 and the trunk is buffered every
# CTS_BUF_DISTANCE. The tree builder hangs clock gates on the macro tree, so
# levels are balanced across the gated branches. Clock nets get no
# non-default rule: with one, the global router strips them one by one while
# overflow remains and never ends.
repair_clock_inverters
set_wire_rc -clock -layers $::env(CLOCK_LAYERS)
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -balance_levels -apply_ndr none \
    -repair_clock_nets
# Legalize
# Repair buffers on nets that pass a partition can land over it, 700 um from
# the nearest row, beyond the legalizer's default reach.
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {1000 800}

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
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement -max_displacement {1000 800}
check_placement -verbose
estimate_parasitics -placement
report_stage

save_stage
