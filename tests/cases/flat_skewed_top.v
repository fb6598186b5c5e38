// Flat check case with an unbalanced clock

module bpf_top (
    input clk,
    input rst_n,
    input ring_clk,
    input ring_rst_n,
    input vid_valid,
    input [23:0] vid_data,
    input vid_sof,
    input vid_eol,
    output vid_ready,
    output fm_rd_req_valid,
    output [23:0] fm_rd_req_addr,
    input fm_rd_req_ready,
    input fm_rd_data_valid,
    input [127:0] fm_rd_data,
    output fm_rd_data_ready,
    output fm_wr_valid,
    output [23:0] fm_wr_addr,
    output [127:0] fm_wr_data,
    input fm_wr_ready,
    output dmd_valid,
    output [159:0] dmd_data,
    output [9:0] dmd_row_addr,
    output [2:0] dmd_segment,
    output [3:0] dmd_block_sel,
    output dmd_reset_valid,
    output [3:0] dmd_reset_block,
    output dmd_load_start,
    output [1:0] dmd_color,
    output dmd_dark,
    input ring_in_valid,
    input [7:0] ring_in_data,
    output ring_out_valid,
    output [7:0] ring_out_data,
    input scan_en,
    input scan_mode,
    input [18:0] scan_in,
    output [18:0] scan_out
);

    wire launch_q;

    sg13g2_dfrbpq_1 u_launch (.CLK(clk), .D(vid_valid), .RESET_B(rst_n), .Q(launch_q));
    sg13g2_dfrbpq_1 u_ring (.CLK(ring_clk), .D(ring_in_valid), .RESET_B(ring_rst_n), .Q(ring_out_valid));
    bpf_partition u_partition_0 (.clk(clk), .rst_n(rst_n), .data_in(launch_q), .data_out(dmd_valid));

endmodule
