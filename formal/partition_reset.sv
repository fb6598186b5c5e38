// Partition status outputs in reset

module partition_reset (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [3:0]   scan_in,
    input  logic         first_partition,
    input  logic         frame_start,
    input  logic         frame_residual,
    input  logic         pix_valid,
    input  logic [23:0]  pix_data,
    input  logic         fmw_ready,
    input  logic         fmr_req_ready,
    input  logic         fmr_data_valid,
    input  logic         fmr_data_kind,
    input  logic [127:0] fmr_data,
    input  logic         fetch_valid,
    input  logic         fetch_slot,
    input  logic         fetch_buffer,
    input  logic [1:0]   fetch_color,
    input  logic [3:0]   fetch_block,
    input  logic         load_valid,
    input  logic         load_slot,
    input  logic [2:0]   load_plane,
    input  logic         err_in_valid,
    input  logic         err_in_parity,
    input  logic [5:0]   err_in
);

    logic [3:0]   scan_out;
    logic         pix_ready;
    logic         wr_idle;
    logic         fmw_valid;
    logic         fmw_kind;
    logic [14:0]  fmw_addr;
    logic [127:0] fmw_data;
    logic         fmr_req_valid;
    logic         fmr_req_kind;
    logic [15:0]  fmr_req_addr;
    logic         fetch_done;
    logic         plane_valid;
    logic [39:0]  plane_data;
    logic         err_out_valid;
    logic         err_out_parity;
    logic [5:0]   err_out;

`ifndef SET_IN_RESET
    bpf_partition u_design (
`else
    partition_reset_mutant u_design (
`endif
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .first_partition(first_partition),
        .frame_start   (frame_start),
        .frame_residual(frame_residual),
        .pix_valid     (pix_valid),
        .pix_data      (pix_data),
        .pix_ready     (pix_ready),
        .wr_idle       (wr_idle),
        .fmw_valid     (fmw_valid),
        .fmw_kind      (fmw_kind),
        .fmw_addr      (fmw_addr),
        .fmw_data      (fmw_data),
        .fmw_ready     (fmw_ready),
        .fmr_req_valid (fmr_req_valid),
        .fmr_req_kind  (fmr_req_kind),
        .fmr_req_addr  (fmr_req_addr),
        .fmr_req_ready (fmr_req_ready),
        .fmr_data_valid(fmr_data_valid),
        .fmr_data_kind (fmr_data_kind),
        .fmr_data      (fmr_data),
        .fetch_valid   (fetch_valid),
        .fetch_slot    (fetch_slot),
        .fetch_buffer  (fetch_buffer),
        .fetch_color   (fetch_color),
        .fetch_block   (fetch_block),
        .fetch_done    (fetch_done),
        .load_valid    (load_valid),
        .load_slot     (load_slot),
        .load_plane    (load_plane),
        .plane_valid   (plane_valid),
        .plane_data    (plane_data),
        .err_in_valid  (err_in_valid),
        .err_in_parity (err_in_parity),
        .err_in        (err_in),
        .err_out_valid (err_out_valid),
        .err_out_parity(err_out_parity),
        .err_out       (err_out)
    );

    // Check the status outputs low while the partition is held in reset
    // The top registers them with a reset of the same stage count.
    always_comb begin
        if (!u_design.reset_n) begin
            assert (!wr_idle);
            assert (!fetch_done);
        end
    end

endmodule
