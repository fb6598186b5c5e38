// Bit-plane formatter top level

module bpf_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    input  logic         vid_valid,
    output logic         vid_ready,
    input  logic [23:0]  vid_data,
    input  logic         vid_sof,
    input  logic         vid_eol,

    output logic         fm_rd_req_valid,
    input  logic         fm_rd_req_ready,
    output logic [23:0]  fm_rd_req_addr,
    input  logic         fm_rd_data_valid,
    output logic         fm_rd_data_ready,
    input  logic [127:0] fm_rd_data,

    output logic         fm_wr_valid,
    input  logic         fm_wr_ready,
    output logic [23:0]  fm_wr_addr,
    output logic [127:0] fm_wr_data,

    output logic         dmd_valid,
    output logic [159:0] dmd_data,
    output logic [9:0]   dmd_row_addr,
    output logic [2:0]   dmd_segment,
    output logic [3:0]   dmd_block_sel,
    output logic         dmd_reset_valid,
    output logic [3:0]   dmd_reset_block,
    output logic         dmd_load_start,
    output logic [1:0]   dmd_color,
    output logic         dmd_dark,

    input  logic         ring_in_valid,
    input  logic [7:0]   ring_in_data,
    output logic         ring_out_valid,
    output logic [7:0]   ring_out_data,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [18:0]  scan_in,
    output logic [18:0]  scan_out
);

    localparam int FM_QUEUE_DEPTH = 5;

    // Distribute resets
    logic       synchronized_rst_n;
    logic       top_stage_rst_n;
    logic       top_rst_n;
    logic [3:0] partition_rst_n;
    logic       ring_reset_n;

    reset_synchronizer u_reset_synchronizer (
        .clk      (clk),
        .rst_n_in (rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(synchronized_rst_n)
    );

    reset_stage u_top_reset_stage_0 (
        .clk      (clk),
        .rst_n_in (synchronized_rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(top_stage_rst_n)
    );

    reset_stage u_top_reset_stage_1 (
        .clk      (clk),
        .rst_n_in (top_stage_rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(top_rst_n)
    );

    for (genvar p = 0; p < 4; p++) begin : gen_partition_reset
        reset_stage u_partition_reset_stage (
            .clk      (clk),
            .rst_n_in (synchronized_rst_n),
            .scan_mode(scan_mode),
            .rst_n_out(partition_rst_n[p])
        );
    end

    reset_synchronizer u_ring_reset_synchronizer (
        .clk      (ring_clk),
        .rst_n_in (ring_rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(ring_reset_n)
    );

    // Declare nets between units
    logic [3:0]        pixel_valid;
    logic [23:0]       pixel_data;
    logic [3:0]        pixel_ready;
    logic [3:0]        pixel_station_valid;
    logic              sof_request;
    logic              sof_grant;
    logic              frame_residual;
    logic              frame_ok;
    logic              video_idle;
    logic              format_error;
    logic              pixel_refused;
    logic              frame_start;
    logic              frame_start_residual;

    logic [3:0]        read_request_valid;
    logic [3:0]        read_request_ready;
    logic [3:0]        read_request_kind;
    logic [3:0][15:0]  read_request_address;
    logic [3:0]        read_data_valid;
    logic              read_data_kind;
    logic [127:0]      read_data;
    logic [3:0]        write_request_valid;
    logic [3:0]        write_request_ready;
    logic [3:0]        write_request_kind;
    logic [3:0][14:0]  write_request_address;
    logic [3:0][127:0] write_request_data;
    logic              write_buffer;
    logic              write_idle;

    logic [15:0]       unit_length;
    logic [19:0]       transition_length;
    logic [23:0]       coded_base;
    logic [23:0]       residual_base;
    logic [4:0]        status;
    logic              late_reset;

    logic              fetch_valid;
    logic              fetch_slot;
    logic              fetch_buffer;
    logic [1:0]        fetch_color;
    logic [3:0]        fetch_block;
    logic              load_valid;
    logic              load_slot;
    logic [2:0]        load_plane;
    logic              load_request;
    logic [3:0]        load_block;
    logic              reset_request;
    logic [3:0]        reset_block;
    logic [1:0]        color;
    logic              dark;
    logic              load_end;
    logic [3:0]        wr_idle;
    logic [3:0]        fetch_done;

    // Declare partition-side nets
    logic [3:0]        pix_valid;
    logic [3:0][23:0]  pix_data;
    logic [3:0]        pix_ready;
    logic [3:0]        partition_frame_start;
    logic [3:0]        partition_frame_residual;
    logic [3:0]        partition_wr_idle;
    logic [3:0]        fmw_valid;
    logic [3:0]        fmw_ready;
    logic [3:0]        fmw_kind;
    logic [3:0][14:0]  fmw_addr;
    logic [3:0][127:0] fmw_data;
    logic [3:0]        fmr_req_valid;
    logic [3:0]        fmr_req_ready;
    logic [3:0]        fmr_req_kind;
    logic [3:0][15:0]  fmr_req_addr;
    logic [3:0]        partition_fetch_valid;
    logic [3:0]        partition_fetch_slot;
    logic [3:0]        partition_fetch_buffer;
    logic [3:0][1:0]   partition_fetch_color;
    logic [3:0][3:0]   partition_fetch_block;
    logic [3:0]        partition_fetch_done;
    logic [3:0]        partition_load_valid;
    logic [3:0]        partition_load_slot;
    logic [3:0][2:0]   partition_load_plane;
    logic [3:0]        plane_valid;
    logic [3:0][39:0]  plane_data;
    logic [3:0]        err_valid;
    logic [3:0]        err_parity;
    logic [3:0][5:0]   err_value;

    // Route video to the partitions
    video_in u_video_in (
        .clk                 (clk),
        .rst_n               (top_rst_n),
        .scan_en             (scan_en),
        .vid_valid           (vid_valid),
        .vid_ready           (vid_ready),
        .vid_data            (vid_data),
        .vid_sof             (vid_sof),
        .vid_eol             (vid_eol),
        .pixel_valid         (pixel_valid),
        .pixel_data          (pixel_data),
        .pixel_ready         (pixel_ready),
        .pixel_station_valid (pixel_station_valid),
        .sof_request         (sof_request),
        .sof_grant           (sof_grant),
        .frame_residual      (frame_residual),
        .frame_ok            (frame_ok),
        .video_idle          (video_idle),
        .format_error        (format_error),
        .pixel_refused       (pixel_refused),
        .frame_start         (frame_start),
        .frame_start_residual(frame_start_residual)
    );

    // Schedule loads and block resets
    reset_sequencer u_reset_sequencer (
        .clk              (clk),
        .rst_n            (top_rst_n),
        .scan_en          (scan_en),
        .sof_request      (sof_request),
        .sof_grant        (sof_grant),
        .frame_residual   (frame_residual),
        .frame_ok         (frame_ok),
        .video_idle       (video_idle),
        .wr_idle          (wr_idle),
        .write_idle       (write_idle),
        .write_buffer     (write_buffer),
        .fetch_valid      (fetch_valid),
        .fetch_slot       (fetch_slot),
        .fetch_buffer     (fetch_buffer),
        .fetch_color      (fetch_color),
        .fetch_block      (fetch_block),
        .fetch_done       (fetch_done),
        .load_valid       (load_valid),
        .load_slot        (load_slot),
        .load_plane       (load_plane),
        .load_request     (load_request),
        .load_block       (load_block),
        .reset_request    (reset_request),
        .reset_block      (reset_block),
        .color            (color),
        .dark             (dark),
        .load_end         (load_end),
        .unit_length      (unit_length),
        .transition_length(transition_length),
        .status           (status),
        .late_reset       (late_reset)
    );

    // Arbitrate frame memory
    fm_arbiter #(
        .FM_QUEUE_DEPTH(FM_QUEUE_DEPTH)
    ) u_fm_arbiter (
        .clk                  (clk),
        .rst_n                (top_rst_n),
        .scan_en              (scan_en),
        .read_request_valid   (read_request_valid),
        .read_request_ready   (read_request_ready),
        .read_request_kind    (read_request_kind),
        .read_request_address (read_request_address),
        .fm_rd_req_valid      (fm_rd_req_valid),
        .fm_rd_req_ready      (fm_rd_req_ready),
        .fm_rd_req_addr       (fm_rd_req_addr),
        .fm_rd_data_valid     (fm_rd_data_valid),
        .fm_rd_data_ready     (fm_rd_data_ready),
        .fm_rd_data           (fm_rd_data),
        .read_data_valid      (read_data_valid),
        .read_data_kind       (read_data_kind),
        .read_data            (read_data),
        .write_request_valid  (write_request_valid),
        .write_request_ready  (write_request_ready),
        .write_request_kind   (write_request_kind),
        .write_request_address(write_request_address),
        .write_request_data   (write_request_data),
        .fm_wr_valid          (fm_wr_valid),
        .fm_wr_ready          (fm_wr_ready),
        .fm_wr_addr           (fm_wr_addr),
        .fm_wr_data           (fm_wr_data),
        .write_buffer         (write_buffer),
        .write_idle           (write_idle),
        .coded_base           (coded_base),
        .residual_base        (residual_base)
    );

    // Drive the DMD port
    dmd_port u_dmd_port (
        .clk            (clk),
        .rst_n          (top_rst_n),
        .scan_en        (scan_en),
        .plane_valid    (plane_valid),
        .plane_data     (plane_data),
        .load_request   (load_request),
        .load_block     (load_block),
        .reset_request  (reset_request),
        .reset_block    (reset_block),
        .color          (color),
        .dark           (dark),
        .load_end       (load_end),
        .dmd_valid      (dmd_valid),
        .dmd_data       (dmd_data),
        .dmd_row_addr   (dmd_row_addr),
        .dmd_segment    (dmd_segment),
        .dmd_block_sel  (dmd_block_sel),
        .dmd_reset_valid(dmd_reset_valid),
        .dmd_reset_block(dmd_reset_block),
        .dmd_load_start (dmd_load_start),
        .dmd_color      (dmd_color),
        .dmd_dark       (dmd_dark)
    );

    // Serve the register ring
    register_ring u_register_ring (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_reset_n),
        .clk              (clk),
        .rst_n            (top_rst_n),
        .scan_mode        (scan_mode),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data),
        .unit_length      (unit_length),
        .transition_length(transition_length),
        .coded_base       (coded_base),
        .residual_base    (residual_base),
        .status           (status),
        .late_reset       (late_reset),
        .format_error     (format_error),
        .pixel_refused    (pixel_refused)
    );

    // Register each partition boundary
    for (genvar p = 0; p < 4; p++) begin : gen_station
        station #(
            .WIDTH(24)
        ) u_pixel_station (
            .clk      (clk),
            .rst_n    (top_rst_n),
            .scan_en  (scan_en),
            .in_valid (pixel_valid[p]),
            .in_ready (pixel_ready[p]),
            .in_data  (pixel_data),
            .out_valid(pix_valid[p]),
            .out_ready(pix_ready[p]),
            .out_data (pix_data[p])
        );

        assign pixel_station_valid[p] = pix_valid[p];

        station #(
            .WIDTH(144)
        ) u_write_station (
            .clk      (clk),
            .rst_n    (top_rst_n),
            .scan_en  (scan_en),
            .in_valid (fmw_valid[p]),
            .in_ready (fmw_ready[p]),
            .in_data  ({fmw_kind[p], fmw_addr[p], fmw_data[p]}),
            .out_valid(write_request_valid[p]),
            .out_ready(write_request_ready[p]),
            .out_data ({write_request_kind[p], write_request_address[p], write_request_data[p]})
        );

        station #(
            .WIDTH(17)
        ) u_read_request_station (
            .clk      (clk),
            .rst_n    (top_rst_n),
            .scan_en  (scan_en),
            .in_valid (fmr_req_valid[p]),
            .in_ready (fmr_req_ready[p]),
            .in_data  ({fmr_req_kind[p], fmr_req_addr[p]}),
            .out_valid(read_request_valid[p]),
            .out_ready(read_request_ready[p]),
            .out_data ({read_request_kind[p], read_request_address[p]})
        );

        pipeline_register #(
            .WIDTH(2)
        ) u_frame_register (
            .clk     (clk),
            .rst_n   (top_rst_n),
            .data_in ({frame_start, frame_start_residual}),
            .data_out({partition_frame_start[p], partition_frame_residual[p]})
        );

        pipeline_register #(
            .WIDTH(9)
        ) u_fetch_register (
            .clk     (clk),
            .rst_n   (top_rst_n),
            .data_in ({fetch_valid, fetch_slot, fetch_buffer, fetch_color, fetch_block}),
            .data_out({partition_fetch_valid[p], partition_fetch_slot[p], partition_fetch_buffer[p],
                       partition_fetch_color[p], partition_fetch_block[p]})
        );

        pipeline_register #(
            .WIDTH(5)
        ) u_load_register (
            .clk     (clk),
            .rst_n   (top_rst_n),
            .data_in ({load_valid, load_slot, load_plane}),
            .data_out({partition_load_valid[p], partition_load_slot[p], partition_load_plane[p]})
        );

        pipeline_register #(
            .WIDTH(2)
        ) u_status_register (
            .clk     (clk),
            .rst_n   (top_rst_n),
            .data_in ({partition_wr_idle[p], partition_fetch_done[p]}),
            .data_out({wr_idle[p], fetch_done[p]})
        );
    end

    // Instantiate the partitions
    bpf_partition u_partition_0 (
        .clk            (clk),
        .rst_n          (partition_rst_n[0]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0]),
        .first_partition(1'b1),
        .frame_start    (partition_frame_start[0]),
        .frame_residual (partition_frame_residual[0]),
        .pix_valid      (pix_valid[0]),
        .pix_data       (pix_data[0]),
        .pix_ready      (pix_ready[0]),
        .wr_idle        (partition_wr_idle[0]),
        .fmw_valid      (fmw_valid[0]),
        .fmw_kind       (fmw_kind[0]),
        .fmw_addr       (fmw_addr[0]),
        .fmw_data       (fmw_data[0]),
        .fmw_ready      (fmw_ready[0]),
        .fmr_req_valid  (fmr_req_valid[0]),
        .fmr_req_kind   (fmr_req_kind[0]),
        .fmr_req_addr   (fmr_req_addr[0]),
        .fmr_req_ready  (fmr_req_ready[0]),
        .fmr_data_valid (read_data_valid[0]),
        .fmr_data_kind  (read_data_kind),
        .fmr_data       (read_data),
        .fetch_valid    (partition_fetch_valid[0]),
        .fetch_slot     (partition_fetch_slot[0]),
        .fetch_buffer   (partition_fetch_buffer[0]),
        .fetch_color    (partition_fetch_color[0]),
        .fetch_block    (partition_fetch_block[0]),
        .fetch_done     (partition_fetch_done[0]),
        .load_valid     (partition_load_valid[0]),
        .load_slot      (partition_load_slot[0]),
        .load_plane     (partition_load_plane[0]),
        .plane_valid    (plane_valid[0]),
        .plane_data     (plane_data[0]),
        .err_in_valid   (1'b0),
        .err_in_parity  (1'b0),
        .err_in         (6'd0),
        .err_out_valid  (err_valid[0]),
        .err_out_parity (err_parity[0]),
        .err_out        (err_value[0])
    );

    bpf_partition u_partition_1 (
        .clk            (clk),
        .rst_n          (partition_rst_n[1]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4]),
        .first_partition(1'b0),
        .frame_start    (partition_frame_start[1]),
        .frame_residual (partition_frame_residual[1]),
        .pix_valid      (pix_valid[1]),
        .pix_data       (pix_data[1]),
        .pix_ready      (pix_ready[1]),
        .wr_idle        (partition_wr_idle[1]),
        .fmw_valid      (fmw_valid[1]),
        .fmw_kind       (fmw_kind[1]),
        .fmw_addr       (fmw_addr[1]),
        .fmw_data       (fmw_data[1]),
        .fmw_ready      (fmw_ready[1]),
        .fmr_req_valid  (fmr_req_valid[1]),
        .fmr_req_kind   (fmr_req_kind[1]),
        .fmr_req_addr   (fmr_req_addr[1]),
        .fmr_req_ready  (fmr_req_ready[1]),
        .fmr_data_valid (read_data_valid[1]),
        .fmr_data_kind  (read_data_kind),
        .fmr_data       (read_data),
        .fetch_valid    (partition_fetch_valid[1]),
        .fetch_slot     (partition_fetch_slot[1]),
        .fetch_buffer   (partition_fetch_buffer[1]),
        .fetch_color    (partition_fetch_color[1]),
        .fetch_block    (partition_fetch_block[1]),
        .fetch_done     (partition_fetch_done[1]),
        .load_valid     (partition_load_valid[1]),
        .load_slot      (partition_load_slot[1]),
        .load_plane     (partition_load_plane[1]),
        .plane_valid    (plane_valid[1]),
        .plane_data     (plane_data[1]),
        .err_in_valid   (err_valid[0]),
        .err_in_parity  (err_parity[0]),
        .err_in         (err_value[0]),
        .err_out_valid  (err_valid[1]),
        .err_out_parity (err_parity[1]),
        .err_out        (err_value[1])
    );

    bpf_partition u_partition_2 (
        .clk            (clk),
        .rst_n          (partition_rst_n[2]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8]),
        .first_partition(1'b0),
        .frame_start    (partition_frame_start[2]),
        .frame_residual (partition_frame_residual[2]),
        .pix_valid      (pix_valid[2]),
        .pix_data       (pix_data[2]),
        .pix_ready      (pix_ready[2]),
        .wr_idle        (partition_wr_idle[2]),
        .fmw_valid      (fmw_valid[2]),
        .fmw_kind       (fmw_kind[2]),
        .fmw_addr       (fmw_addr[2]),
        .fmw_data       (fmw_data[2]),
        .fmw_ready      (fmw_ready[2]),
        .fmr_req_valid  (fmr_req_valid[2]),
        .fmr_req_kind   (fmr_req_kind[2]),
        .fmr_req_addr   (fmr_req_addr[2]),
        .fmr_req_ready  (fmr_req_ready[2]),
        .fmr_data_valid (read_data_valid[2]),
        .fmr_data_kind  (read_data_kind),
        .fmr_data       (read_data),
        .fetch_valid    (partition_fetch_valid[2]),
        .fetch_slot     (partition_fetch_slot[2]),
        .fetch_buffer   (partition_fetch_buffer[2]),
        .fetch_color    (partition_fetch_color[2]),
        .fetch_block    (partition_fetch_block[2]),
        .fetch_done     (partition_fetch_done[2]),
        .load_valid     (partition_load_valid[2]),
        .load_slot      (partition_load_slot[2]),
        .load_plane     (partition_load_plane[2]),
        .plane_valid    (plane_valid[2]),
        .plane_data     (plane_data[2]),
        .err_in_valid   (err_valid[1]),
        .err_in_parity  (err_parity[1]),
        .err_in         (err_value[1]),
        .err_out_valid  (err_valid[2]),
        .err_out_parity (err_parity[2]),
        .err_out        (err_value[2])
    );

    bpf_partition u_partition_3 (
        .clk            (clk),
        .rst_n          (partition_rst_n[3]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12]),
        .first_partition(1'b0),
        .frame_start    (partition_frame_start[3]),
        .frame_residual (partition_frame_residual[3]),
        .pix_valid      (pix_valid[3]),
        .pix_data       (pix_data[3]),
        .pix_ready      (pix_ready[3]),
        .wr_idle        (partition_wr_idle[3]),
        .fmw_valid      (fmw_valid[3]),
        .fmw_kind       (fmw_kind[3]),
        .fmw_addr       (fmw_addr[3]),
        .fmw_data       (fmw_data[3]),
        .fmw_ready      (fmw_ready[3]),
        .fmr_req_valid  (fmr_req_valid[3]),
        .fmr_req_kind   (fmr_req_kind[3]),
        .fmr_req_addr   (fmr_req_addr[3]),
        .fmr_req_ready  (fmr_req_ready[3]),
        .fmr_data_valid (read_data_valid[3]),
        .fmr_data_kind  (read_data_kind),
        .fmr_data       (read_data),
        .fetch_valid    (partition_fetch_valid[3]),
        .fetch_slot     (partition_fetch_slot[3]),
        .fetch_buffer   (partition_fetch_buffer[3]),
        .fetch_color    (partition_fetch_color[3]),
        .fetch_block    (partition_fetch_block[3]),
        .fetch_done     (partition_fetch_done[3]),
        .load_valid     (partition_load_valid[3]),
        .load_slot      (partition_load_slot[3]),
        .load_plane     (partition_load_plane[3]),
        .plane_valid    (plane_valid[3]),
        .plane_data     (plane_data[3]),
        .err_in_valid   (err_valid[2]),
        .err_in_parity  (err_parity[2]),
        .err_in         (err_value[2]),
        .err_out_valid  (err_valid[3]),
        .err_out_parity (err_parity[3]),
        .err_out        (err_value[3])
    );

    // Tie off the top chains until scan insertion
    assign scan_out[18:16] = 3'd0;

endmodule
