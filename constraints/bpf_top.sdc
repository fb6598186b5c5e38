# Top-level constraints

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

# Clocks
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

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
    # Hold ring_rst_n inactive while shifting, as the tester does
    set_case_analysis 1 [get_ports ring_rst_n]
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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Input hold margin in the flow
# Flat timing takes its mean-arrival register among the partitions' as well,
# one 0.04 ns earlier at fast than the top's own, and two input paths missed
# hold there by 0.006 ns (trial top 14). The flow therefore repairs input
# hold against a minimum delay 0.1 ns lower. Sign-off's modes keep 0.0.
set input_hold [expr {$mode eq "flow" ? -0.1 : 0.0}]

# Video input
set_input_delay {*}$outside -max 3.3 [get_ports {vid_valid vid_data* vid_sof vid_eol}]
set_input_delay {*}$outside -min $input_hold [get_ports {vid_valid vid_data* vid_sof vid_eol}]
set_output_delay {*}$outside -max 3.3 [get_ports vid_ready]
set_output_delay {*}$outside -min 0.0 [get_ports vid_ready]

# Frame-memory ports
set fm_inputs [delete_from_list [get_ports fm_*] [all_outputs]]
set fm_outputs [delete_from_list [get_ports fm_*] [all_inputs]]
set_input_delay {*}$outside -max 3.75 $fm_inputs
set_input_delay {*}$outside -min $input_hold $fm_inputs
set_output_delay {*}$outside -max 3.75 $fm_outputs
set_output_delay {*}$outside -min 0.0 $fm_outputs

# DMD port
set_output_delay {*}$outside -max 3.0 [get_ports dmd_*]
set_output_delay {*}$outside -min 0.0 [get_ports dmd_*]

# Register ring
set_input_delay {*}$ring_outside -max 16.0 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min $input_hold [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 16.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# Scan ports
# Bit 18 carries the ring_clk chain, every other bit a clk chain.
set ring_scan [get_ports {scan_in[18] scan_out[18]}]
set scan_in [delete_from_list [get_ports scan_in*] $ring_scan]
set scan_out [delete_from_list [get_ports scan_out*] $ring_scan]
set_input_delay {*}$outside -max 2.0 [concat $scan_in [get_ports scan_en]]
set_input_delay {*}$outside -min $input_hold [concat $scan_in [get_ports scan_en]]
set_output_delay {*}$outside -max 2.0 $scan_out
set_output_delay {*}$outside -min 0.0 $scan_out
set_input_delay {*}$ring_outside -max 2.0 [get_ports {scan_in[18]}]
set_input_delay {*}$ring_outside -min $input_hold [get_ports {scan_in[18]}]
set_output_delay {*}$ring_outside -max 2.0 [get_ports {scan_out[18]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[18]}]

# Scan enable into the ring
# In the flow's own mode scan_en is free, and its paths into the ring_clk flops
# would fall under the one-period bound of the clk to ring_clk crossing, which
# a block-wide scan_en tree cannot meet. scan_en only changes between shifts,
# so it is timed against ring_clk alone there, and against clk alone into the
# clk flops. Sign-off's modes hold it constant.
if {$mode eq "flow"} {
    set_input_delay {*}$ring_outside -max 2.0 -add_delay [get_ports scan_en]
    set_input_delay {*}$ring_outside -min $input_hold -add_delay [get_ports scan_en]
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
    set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
}

# Asynchronous resets
# rst_n and ring_rst_n go straight into a reset_synchronizer of their own
# clock. Bound each wire, rst_n from the south edge beside clk and ring_rst_n
# from the west edge beside ring_clk, to one clk period.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports {rst_n ring_rst_n}]
# Drop the hold check of the reset pins, which are sampled asynchronously
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Register ring crossings
# Request and acknowledge pass two-flop synchronizers, and the held address,
# write data and read data stay stable for at least two cycles of the
# receiving clock before use. Bound each direction to one clk period so that
# the data settles before the synchronized request arrives.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks ring_clk] -to [get_clocks clk]
# Bound the clk to ring_clk direction alike, for the acknowledge and read data
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold between the asynchronous clocks, ring_clk to clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold between the asynchronous clocks, clk to ring_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
