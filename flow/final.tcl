# Fill and final views

source $::env(FLOW_DIR)/common.tcl
load_stage 5_3_eco
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Fill the rows
# Plain fill cells only: the kit's decap cells break its Metal1 spacing rule.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database
# The database and the DEF are written before extraction, which drops the
# router's patches.
set final $::env(BUILD_DIR)/6_final
write_db $final.odb
write_def $final.def
write_verilog $final.v
write_verilog -include_pwr_gnd $final.pwr.v
write_sdc $final.sdc

# Extract and report
# Each corner's capacitance is scaled by its factor of EXTRACTION_SCALE, as
# sign-off scales the kit's nominal rules, and the abstract stage reads the
# file of each corner.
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
