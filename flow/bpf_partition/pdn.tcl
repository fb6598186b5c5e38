# Partition power grid

source $::env(FLOW_DIR)/common.tcl
load_stage 2_2_scan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 stripes are the partition's supply pins, which the top reaches
# from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM supplies run upright on Metal4, out of reach of the core grid, so
# Metal5 stripes cross them over every SRAM.
define_pdn_grid -name sram -macro -cells $::env(SRAM) -voltage_domains CORE \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 18.9 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check every supply
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage
