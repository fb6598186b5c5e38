# Top-level power grid

source $::env(FLOW_DIR)/common.tcl
load_stage 2_2_scan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 straps are at most 10 um wide and stand 6 um apart, which keeps
# the 5 um spacing that the kit asks of TopMetal2 lines wider than 5 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 6.0 -pitch 100.0 -offset 30.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partition grid
# The partitions bring their own TopMetal1 straps as supply pins, so the
# top only drops vias to them from the TopMetal2 straps that pass over.
define_pdn_grid -name partition -macro -cells bpf_partition -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# Check every supply
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage
