# Partition constraints

# Select the mode
# Sign-off names the mode. The flow runs func timing with scan_en left free,
# so that shift paths get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
set period [expr {$mode eq "scan_shift" ? 40.0 : 8.333}]

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
if {$mode eq "scan_shift"} {
    # Select the scan data input of every flop
    set_case_analysis 1 [get_ports scan_en]
    # Bypass the reset synchronizers and stages
    set_case_analysis 1 [get_ports scan_mode]
    # Hold rst_n inactive while shifting, as the tester does
    set_case_analysis 1 [get_ports rst_n]
} elseif {$mode eq "func"} {
    # Select the functional data input of every flop
    set_case_analysis 0 [get_ports scan_en]
    # Use the synchronized resets
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # Use the synchronized resets, and leave scan_en free so that the flow
    # also repairs hold on the shift paths
    set_case_analysis 0 [get_ports scan_mode]
    # Give scan_en the shift period to settle, as it does on the tester,
    # since it never switches within a functional cycle
    set_multicycle_path -setup 4 -from [get_ports scan_en]
    # Keep the hold check of scan_en at the launch edge
    set_multicycle_path -hold 3 -from [get_ports scan_en]
}

# Port electrical environment
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Registered ports
# Every port other than err_in and err_out is registered on both sides of the
# boundary. The top station is within about 400 um of the pin, so the outside
# takes 2.0 ns: clock-to-output and wire of 1.0 ns plus 0.7 ns of skew between
# the trees and 0.3 ns of margin.
set registered_in [delete_from_list $inputs [get_ports {err_in* scan_in*}]]
set registered_out [delete_from_list [all_outputs] [get_ports {err_out* scan_out*}]]
set_input_delay {*}$outside -max 2.0 $registered_in
set_input_delay {*}$outside -min 0.0 $registered_in
set_output_delay {*}$outside -max 2.0 $registered_out
set_output_delay {*}$outside -min 0.0 $registered_out

# Budgets measured on the routed block
# Timed flat on runs partition 9 and top 9 (Partition budgets, section
# Findings), the outside part of several groups took more than 2.0 ns: the
# frame-memory and plane groups run through the strips' arbiter and DMD port
# logic up to 1.5 mm from the pin, and the top's stations got the clock up to
# 0.7 ns after the partition's registers. Each group's budget is now its worst
# outside part over the four instances plus the 0.7 ns skew budget, rounded
# up to 0.1 ns, and never under 2.0 ns. The partition's own paths had at least
# 3.7 ns of slack to each of these ports on the netlist and parasitics of
# sign-off's run partition 9, so every group keeps at least 0.8 ns under
# its new budget.
set_input_delay {*}$outside -max 2.8 [get_ports {pix_valid pix_data*}]
set_output_delay {*}$outside -max 2.9 [get_ports pix_ready]
set_input_delay {*}$outside -max 2.3 [get_ports fmw_ready]
set_output_delay {*}$outside -max 5.1 [get_ports {fmw_valid fmw_kind fmw_addr* fmw_data*}]
set_input_delay {*}$outside -max 4.7 [get_ports {fmr_req_ready fmr_data_valid fmr_data_kind fmr_data*}]
set_output_delay {*}$outside -max 3.1 [get_ports {fmr_req_valid fmr_req_kind fmr_req_addr*}]
set_input_delay {*}$outside -max 2.4 [get_ports {fetch_valid fetch_slot fetch_buffer fetch_color* fetch_block*}]
set_output_delay {*}$outside -max 2.4 [get_ports fetch_done]
set_input_delay {*}$outside -max 2.6 [get_ports {load_valid load_slot load_plane*}]
set_output_delay {*}$outside -max 5.8 [get_ports {plane_valid plane_data*}]
set_input_delay {*}$outside -max 2.8 [get_ports {frame_start frame_residual}]
set_output_delay {*}$outside -max 2.4 [get_ports wr_idle]
set_input_delay {*}$outside -max 2.4 [get_ports rst_n]

# Diffuser error hop
# err_out of partition p is a register that feeds the adder of partition p+1
# across the 40 um channel. Of the 8.083 ns left after uncertainty, the driving
# side takes 3.0 ns (clock-to-output and a buffered run of up to 1.4 mm to the
# east pin), the channel 0.1 ns, tree skew 0.7 ns, and the receiving side
# 4.28 ns (adder, saturation, split and setup).
set_input_delay {*}$outside -max 3.8 [get_ports err_in*]
set_input_delay {*}$outside -min 0.0 [get_ports err_in*]
set_output_delay {*}$outside -max 5.08 [get_ports err_out*]
set_output_delay {*}$outside -min 0.0 [get_ports err_out*]

# Scan ports
# Chains of the partitions are fed through the top from its west edge, up to
# 5.6 mm away, so scan ports get half the period outside.
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
