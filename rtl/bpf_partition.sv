// Bit-plane formatter partition

module bpf_partition #(
    parameter int FM_QUEUE_DEPTH = 5
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out,
    input  logic         first_partition,
    input  logic         frame_start,
    input  logic         frame_residual,
    input  logic         pix_valid,
    input  logic [23:0]  pix_data,
    output logic         pix_ready,
    output logic         wr_idle,
    output logic         fmw_valid,
    output logic         fmw_kind,
    output logic [14:0]  fmw_addr,
    output logic [127:0] fmw_data,
    input  logic         fmw_ready,
    output logic         fmr_req_valid,
    output logic         fmr_req_kind,
    output logic [15:0]  fmr_req_addr,
    input  logic         fmr_req_ready,
    input  logic         fmr_data_valid,
    input  logic         fmr_data_kind,
    input  logic [127:0] fmr_data,
    input  logic         fetch_valid,
    input  logic         fetch_slot,
    input  logic         fetch_buffer,
    input  logic [1:0]   fetch_color,
    input  logic [3:0]   fetch_block,
    output logic         fetch_done,
    input  logic         load_valid,
    input  logic         load_slot,
    input  logic [2:0]   load_plane,
    output logic         plane_valid,
    output logic [39:0]  plane_data,
    input  logic         err_in_valid,
    input  logic         err_in_parity,
    input  logic [5:0]   err_in,
    output logic         err_out_valid,
    output logic         err_out_parity,
    output logic [5:0]   err_out
);

    localparam logic [7:0] LAST_COLUMN = 8'd239;
    localparam int SKID_DEPTH = 5;

    // Stage the reset
    logic reset_n;

    reset_stage u_reset_stage (
        .clk      (clk),
        .rst_n_in (rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(reset_n)
    );

    assign scan_out = 4'd0;

    // Register the inputs
    logic         frame_start_q;
    logic         frame_residual_q;
    logic         pix_valid_q;
    logic         pix_ready_seen;
    logic [23:0]  pix_data_q;
    logic         fmw_ready_q;
    logic         fmr_req_ready_q;
    logic         fmr_data_valid_q;
    logic         fmr_data_kind_q;
    logic [127:0] fmr_data_q;
    logic         fetch_valid_q;
    logic         fetch_slot_q;
    logic         fetch_buffer_q;
    logic [1:0]   fetch_color_q;
    logic [3:0]   fetch_block_q;
    logic         load_valid_q;
    logic         load_slot_q;
    logic [2:0]   load_plane_q;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_start_q <= 1'b0;
            frame_residual_q <= 1'b0;
            pix_valid_q <= 1'b0;
            pix_ready_seen <= 1'b0;
            fmw_ready_q <= 1'b0;
            fmr_req_ready_q <= 1'b0;
            fmr_data_valid_q <= 1'b0;
            fmr_data_kind_q <= 1'b0;
            fetch_valid_q <= 1'b0;
            fetch_slot_q <= 1'b0;
            fetch_buffer_q <= 1'b0;
            fetch_color_q <= 2'd0;
            fetch_block_q <= 4'd0;
            load_valid_q <= 1'b0;
            load_slot_q <= 1'b0;
            load_plane_q <= 3'd0;
        end else begin
            frame_start_q <= frame_start;
            frame_residual_q <= frame_residual;
            pix_valid_q <= pix_valid;
            pix_ready_seen <= pix_ready;
            fmw_ready_q <= fmw_ready;
            fmr_req_ready_q <= fmr_req_ready;
            fmr_data_valid_q <= fmr_data_valid;
            fmr_data_kind_q <= fmr_data_kind;
            fetch_valid_q <= fetch_valid;
            fetch_slot_q <= fetch_slot;
            fetch_buffer_q <= fetch_buffer;
            fetch_color_q <= fetch_color;
            fetch_block_q <= fetch_block;
            load_valid_q <= load_valid;
            load_slot_q <= load_slot;
            load_plane_q <= load_plane;
        end
    end

    logic pix_data_clk;
    logic fmr_data_clk;

    clock_gate u_pix_data_gate (
        .clk        (clk),
        .enable     (pix_valid),
        .test_enable(scan_en),
        .gated_clk  (pix_data_clk)
    );

    always_ff @(posedge pix_data_clk) begin
        pix_data_q <= pix_data;
    end

    clock_gate u_fmr_data_gate (
        .clk        (clk),
        .enable     (fmr_data_valid),
        .test_enable(scan_en),
        .gated_clk  (fmr_data_clk)
    );

    always_ff @(posedge fmr_data_clk) begin
        fmr_data_q <= fmr_data;
    end

    // Buffer pixels behind the input register
    // Keep pix_ready high only while two more pixels fit, because pix_ready is decided
    // a cycle ahead and every accepted pixel lands a cycle later. The east partitions wait
    // for the west error at each line start, one cycle more per partition, so partition 3
    // runs a line three pixels behind its input; five entries hold them with pix_ready high.
    logic        pixel_in;
    logic [23:0] skid_data [SKID_DEPTH];
    logic [2:0]  skid_count;
    logic [2:0]  skid_read;
    logic [2:0]  skid_write;
    logic        skid_push;
    logic        skid_pop;
    logic [2:0]  skid_count_next;
    logic        head_valid;
    logic [23:0] head_data;
    logic        pixel_load;

    assign pixel_in = pix_valid_q & pix_ready_seen;
    assign head_valid = (skid_count != 3'd0) | pixel_in;
    assign head_data = (skid_count != 3'd0) ? skid_data[skid_read] : pix_data_q;
    assign skid_pop = pixel_load & (skid_count != 3'd0);
    assign skid_push = pixel_in & ~(pixel_load & (skid_count == 3'd0));
    assign skid_count_next = skid_count + 3'(skid_push) - 3'(skid_pop);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            skid_count <= 3'd0;
            skid_read <= 3'd0;
            skid_write <= 3'd0;
            pix_ready <= 1'b0;
        end else begin
            skid_count <= skid_count_next;
            if (skid_pop) begin
                skid_read <= (skid_read == 3'(SKID_DEPTH - 1)) ? 3'd0 : skid_read + 3'd1;
            end
            if (skid_push) begin
                skid_write <= (skid_write == 3'(SKID_DEPTH - 1)) ? 3'd0 : skid_write + 3'd1;
            end
            pix_ready <= (skid_count_next < 3'(SKID_DEPTH - 1))
                         | ((skid_count_next == 3'(SKID_DEPTH - 1)) & ~pix_ready);
        end
    end

    // Every arriving pixel is written at the write pointer, which always names a
    // free entry; the pointer advances only on a push. The enables then come from
    // registers alone, and not through pixel_load from err_in.
    for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
        logic skid_clk;

        clock_gate u_skid_gate (
            .clk        (clk),
            .enable     (pixel_in & (skid_write == 3'(i))),
            .test_enable(scan_en),
            .gated_clk  (skid_clk)
        );

        logic [23:0] value;

        always_ff @(posedge skid_clk) begin
            value <= pix_data_q;
        end

        assign skid_data[i] = value;
    end

    // Add pixel and residual
    logic       residual_valid;
    logic [5:0] residual;
    logic       sum_valid;
    logic       sum_advance;
    logic       sum_line_start;
    logic       sum_line_end;
    logic       sum_parity;
    logic [7:0] column;
    logic [9:0] row;
    logic       line_ready;

    assign pixel_load = head_valid & residual_valid & (~sum_valid | sum_advance) & ~frame_start_q;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            column <= 8'd0;
            row <= 10'd0;
            sum_valid <= 1'b0;
            sum_line_start <= 1'b0;
            sum_line_end <= 1'b0;
            sum_parity <= 1'b0;
        end else if (frame_start_q) begin
            column <= 8'd0;
            row <= 10'd0;
            sum_valid <= 1'b0;
        end else begin
            if (pixel_load) begin
                column <= (column == LAST_COLUMN) ? 8'd0 : column + 8'd1;
                if (column == LAST_COLUMN) begin
                    row <= row + 10'd1;
                end
                sum_line_start <= column == 8'd0;
                sum_line_end <= column == LAST_COLUMN;
                sum_parity <= row[0];
            end
            sum_valid <= pixel_load | (sum_valid & ~sum_advance);
        end
    end

    // Wait for the west error of this row
    assign line_ready = ~sum_line_start | first_partition | (err_in_valid & (err_in_parity == sum_parity));

    // Diffuse the pixel
    logic            code_valid;
    logic            code_advance;
    logic            code_ready;
    logic            residual_ready;
    logic [2:0][5:0] code;
    logic [2:0]      residual_out;
    logic [5:0]      error;
    logic [5:0]      line_error;

    assign sum_advance = sum_valid & line_ready & (~code_valid | code_advance);
    assign code_advance = code_valid & code_ready & residual_ready;
    assign line_error = first_partition ? 6'd0 : err_in;

    // Map lane 0 to red
    for (genvar c = 0; c < 3; c++) begin : g_lane
        diffuser u_diffuser (
            .clk         (clk),
            .load        (pixel_load),
            .pixel       (head_data[8*(2-c) +: 8]),
            .residual    (residual[2*(2-c) +: 2]),
            .step        (sum_advance),
            .line_start  (sum_line_start),
            .line_error  (line_error[2*(2-c) +: 2]),
            .code        (code[c]),
            .residual_out(residual_out[2-c]),
            .error       (error[2*(2-c) +: 2])
        );
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            code_valid <= 1'b0;
        end else if (frame_start_q) begin
            code_valid <= 1'b0;
        end else begin
            code_valid <= sum_advance | (code_valid & ~code_advance);
        end
    end

    // Pass the line-end error east
    logic error_capture;
    logic error_parity;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            error_capture <= 1'b0;
            error_parity <= 1'b0;
            err_out_valid <= 1'b0;
            err_out_parity <= 1'b0;
            err_out <= 6'd0;
        end else if (frame_start_q) begin
            error_capture <= 1'b0;
            err_out_valid <= 1'b0;
        end else begin
            error_capture <= sum_advance & sum_line_end;
            if (sum_advance) begin
                error_parity <= sum_parity;
            end
            if (error_capture) begin
                err_out_valid <= 1'b1;
                err_out_parity <= error_parity;
                err_out <= error;
            end
        end
    end

    // Pack the codes
    logic         coded_valid;
    logic [14:0]  coded_address;
    logic [127:0] coded_data;
    logic         coded_ready;
    logic         packer_idle;

    packer u_packer (
        .clk         (clk),
        .rst_n       (reset_n),
        .scan_en     (scan_en),
        .frame_start (frame_start_q),
        .code_valid  (code_valid & residual_ready),
        .code        (code),
        .code_ready  (code_ready),
        .word_valid  (coded_valid),
        .word_address(coded_address),
        .word_data   (coded_data),
        .word_ready  (coded_ready),
        .idle        (packer_idle)
    );

    // Queue frame-memory traffic
    logic         prefetch_req_valid;
    logic [15:0]  prefetch_req_addr;
    logic         prefetch_req_ready;
    logic         prefetch_data_valid;
    logic [127:0] prefetch_data;
    logic         prefetch_data_ready;
    logic         write_idle;

    fm_interface #(
        .FM_QUEUE_DEPTH(FM_QUEUE_DEPTH)
    ) u_fm_interface (
        .clk                 (clk),
        .rst_n               (reset_n),
        .scan_en             (scan_en),
        .frame_start         (frame_start_q),
        .frame_residual      (frame_residual_q),
        .coded_valid         (coded_valid),
        .coded_address       (coded_address),
        .coded_data          (coded_data),
        .coded_ready         (coded_ready),
        .residual_write_valid(code_valid & code_ready),
        .residual_write_data (residual_out),
        .residual_write_ready(residual_ready),
        .residual_read_valid (residual_valid),
        .residual_read_data  (residual),
        .residual_read_ready (pixel_load),
        .prefetch_req_valid  (prefetch_req_valid),
        .prefetch_req_addr   (prefetch_req_addr),
        .prefetch_req_ready  (prefetch_req_ready),
        .prefetch_data_valid (prefetch_data_valid),
        .prefetch_data       (prefetch_data),
        .prefetch_data_ready (prefetch_data_ready),
        .fmw_valid           (fmw_valid),
        .fmw_kind            (fmw_kind),
        .fmw_addr            (fmw_addr),
        .fmw_data            (fmw_data),
        .fmw_ready_seen      (fmw_ready_q),
        .fmr_req_valid       (fmr_req_valid),
        .fmr_req_kind        (fmr_req_kind),
        .fmr_req_addr        (fmr_req_addr),
        .fmr_req_ready_seen  (fmr_req_ready_q),
        .fmr_data_valid      (fmr_data_valid_q),
        .fmr_data_kind       (fmr_data_kind_q),
        .fmr_data            (fmr_data_q),
        .write_idle          (write_idle)
    );

    // Report the write side idle
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            wr_idle <= 1'b0;
        end else begin
            wr_idle <= ~pixel_in & (skid_count == 3'd0) & ~sum_valid & ~code_valid & packer_idle & write_idle;
        end
    end

    // Fill and read the slots
    logic         slot_write;
    logic [8:0]   slot_address;
    logic [255:0] slot_write_data;
    logic         slot_read;
    logic [8:0]   slot_read_address;
    logic [255:0] slot_read_data;
    logic         reader_busy;

    prefetcher u_prefetcher (
        .clk                (clk),
        .rst_n              (reset_n),
        .scan_en            (scan_en),
        .fetch_valid        (fetch_valid_q),
        .fetch_slot         (fetch_slot_q),
        .fetch_buffer       (fetch_buffer_q),
        .fetch_color        (fetch_color_q),
        .fetch_block        (fetch_block_q),
        .fetch_done         (fetch_done),
        .prefetch_req_valid (prefetch_req_valid),
        .prefetch_req_addr  (prefetch_req_addr),
        .prefetch_req_ready (prefetch_req_ready),
        .prefetch_data_valid(prefetch_data_valid),
        .prefetch_data      (prefetch_data),
        .prefetch_data_ready(prefetch_data_ready),
        .slot_write         (slot_write),
        .slot_address       (slot_address),
        .slot_write_data    (slot_write_data),
        .reader_busy        (reader_busy)
    );

    code_memory u_code_memory (
        .clk              (clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .slot_write       (slot_write),
        .slot_address     (slot_address),
        .slot_write_data  (slot_write_data),
        .slot_read        (slot_read),
        .slot_read_address(slot_read_address),
        .slot_read_data   (slot_read_data)
    );

    plane_reader u_plane_reader (
        .clk              (clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .load_valid       (load_valid_q),
        .load_slot        (load_slot_q),
        .load_plane       (load_plane_q),
        .plane_valid      (plane_valid),
        .plane_data       (plane_data),
        .slot_read        (slot_read),
        .slot_read_address(slot_read_address),
        .slot_read_data   (slot_read_data),
        .reader_busy      (reader_busy)
    );

endmodule
