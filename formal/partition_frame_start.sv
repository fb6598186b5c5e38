// Partition against its mutant without frame_start_q reset

module partition_frame_start (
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

    typedef struct packed {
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
    } partition_outputs;

    partition_outputs design_out;
    partition_outputs mutant_out;

    bpf_partition u_design (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (design_out.scan_out),
        .first_partition(first_partition),
        .frame_start   (frame_start),
        .frame_residual(frame_residual),
        .pix_valid     (pix_valid),
        .pix_data      (pix_data),
        .pix_ready     (design_out.pix_ready),
        .wr_idle       (design_out.wr_idle),
        .fmw_valid     (design_out.fmw_valid),
        .fmw_kind      (design_out.fmw_kind),
        .fmw_addr      (design_out.fmw_addr),
        .fmw_data      (design_out.fmw_data),
        .fmw_ready     (fmw_ready),
        .fmr_req_valid (design_out.fmr_req_valid),
        .fmr_req_kind  (design_out.fmr_req_kind),
        .fmr_req_addr  (design_out.fmr_req_addr),
        .fmr_req_ready (fmr_req_ready),
        .fmr_data_valid(fmr_data_valid),
        .fmr_data_kind (fmr_data_kind),
        .fmr_data      (fmr_data),
        .fetch_valid   (fetch_valid),
        .fetch_slot    (fetch_slot),
        .fetch_buffer  (fetch_buffer),
        .fetch_color   (fetch_color),
        .fetch_block   (fetch_block),
        .fetch_done    (design_out.fetch_done),
        .load_valid    (load_valid),
        .load_slot     (load_slot),
        .load_plane    (load_plane),
        .plane_valid   (design_out.plane_valid),
        .plane_data    (design_out.plane_data),
        .err_in_valid  (err_in_valid),
        .err_in_parity (err_in_parity),
        .err_in        (err_in),
        .err_out_valid (design_out.err_out_valid),
        .err_out_parity(design_out.err_out_parity),
        .err_out       (design_out.err_out)
    );

    partition_frame_start_mutant u_mutant (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (mutant_out.scan_out),
        .first_partition(first_partition),
        .frame_start   (frame_start),
        .frame_residual(frame_residual),
        .pix_valid     (pix_valid),
        .pix_data      (pix_data),
        .pix_ready     (mutant_out.pix_ready),
        .wr_idle       (mutant_out.wr_idle),
        .fmw_valid     (mutant_out.fmw_valid),
        .fmw_kind      (mutant_out.fmw_kind),
        .fmw_addr      (mutant_out.fmw_addr),
        .fmw_data      (mutant_out.fmw_data),
        .fmw_ready     (fmw_ready),
        .fmr_req_valid (mutant_out.fmr_req_valid),
        .fmr_req_kind  (mutant_out.fmr_req_kind),
        .fmr_req_addr  (mutant_out.fmr_req_addr),
        .fmr_req_ready (fmr_req_ready),
        .fmr_data_valid(fmr_data_valid),
        .fmr_data_kind (fmr_data_kind),
        .fmr_data      (fmr_data),
        .fetch_valid   (fetch_valid),
        .fetch_slot    (fetch_slot),
        .fetch_buffer  (fetch_buffer),
        .fetch_color   (fetch_color),
        .fetch_block   (fetch_block),
        .fetch_done    (mutant_out.fetch_done),
        .load_valid    (load_valid),
        .load_slot     (load_slot),
        .load_plane    (load_plane),
        .plane_valid   (mutant_out.plane_valid),
        .plane_data    (mutant_out.plane_data),
        .err_in_valid  (err_in_valid),
        .err_in_parity (err_in_parity),
        .err_in        (err_in),
        .err_out_valid (mutant_out.err_out_valid),
        .err_out_parity(mutant_out.err_out_parity),
        .err_out       (mutant_out.err_out)
    );

    // Count cycles from the reset
    // Cycle 0 is the first cycle in which the partition's staged reset is asserted. Up to
    // that edge the two copies are the same circuit, so they start from one arbitrary state
    // except the mutant's frame_start_q, which holds the frame_start taken at the edge.
    // The check is bounded. It runs to cycle 2 and shows every register and clock gate latch
    // equal from cycle 1 on. After that the copies differ only in how frame_start_q is
    // loaded, and with frame_start low in reset only in the first cycle of a later reset,
    // which is again the state of cycle 0 here, so every later cycle is equal as well.
    // Induction over both partitions does not close within the time limit.
    logic [2:0] cycle = 3'd0;

    always_ff @(posedge clk) begin
        if (cycle != 3'd7)
            cycle <= cycle + 3'd1;
    end

    // Toggle clk at every solver step
    clock_toggle u_clock_toggle (
        .clk(clk)
    );

    // Hold scan_en and scan_mode low as in functional mode
    always_comb begin
        assume (!scan_en);
        assume (!scan_mode);
    end

    // Assert the staged reset in cycle 0
    // The specification's minimum of 8 cycles is not needed, so reset is free afterwards.
    always_comb begin
        if (cycle == 3'd0)
            assume (!u_design.reset_n);
    end

    // Assume frame_start low while the partition is in reset
    // It comes from the top's u_frame_register, which top_rst_n clears. That reset passes
    // through as many stages as the partition's own, so both are asserted in the same cycles.
`ifndef WITHOUT_QUIET_FRAME_START
    always_comb begin
        if (!u_design.reset_n)
            assume (!frame_start);
    end
`endif

    // Give both copies the same SRAM read data
    // The macros are outlines, so their outputs are free. Both copies start with the same
    // contents, and the check below keeps every macro input equal, so the data stay equal.
    always_comb begin
        assume (u_mutant.u_code_memory.macro_data == u_design.u_code_memory.macro_data);
    end

    // Compare every register and clock gate latch of both copies
    // They are assumed equal in cycle 0, the latches only while clk is high, because they
    // still hold what they took before the reset edge. All are checked from cycle 1 on.
`define SAME(path) (u_mutant.path == u_design.path)

    logic inputs_same;
    logic pixels_same;
    logic packer_same;
    logic memory_same;
    logic reader_same;

    assign inputs_same = `SAME(u_reset_stage.stage) && `SAME(frame_residual_q) && `SAME(pix_valid_q)
        && `SAME(pix_ready_seen) && `SAME(pix_data_q) && `SAME(fmw_ready_q) && `SAME(fmr_req_ready_q)
        && `SAME(fmr_data_valid_q) && `SAME(fmr_data_kind_q) && `SAME(fmr_data_q) && `SAME(fetch_valid_q)
        && `SAME(fetch_slot_q) && `SAME(fetch_buffer_q) && `SAME(fetch_color_q) && `SAME(fetch_block_q)
        && `SAME(load_valid_q) && `SAME(load_slot_q) && `SAME(load_plane_q);

    logic [4:0] skid_same;
    logic [2:0] lane_same;

    for (genvar i = 0; i < 5; i++) begin : g_skid
        assign skid_same[i] = `SAME(g_skid[i].value);
    end

    for (genvar c = 0; c < 3; c++) begin : g_lane
        assign lane_same[c] = `SAME(g_lane[c].u_diffuser.partial_sum) && `SAME(g_lane[c].u_diffuser.code)
            && `SAME(g_lane[c].u_diffuser.residual_out) && `SAME(g_lane[c].u_diffuser.error);
    end

    assign pixels_same = (&skid_same) && (&lane_same) && `SAME(skid_count) && `SAME(skid_read)
        && `SAME(skid_write) && `SAME(pix_ready) && `SAME(column) && `SAME(row) && `SAME(sum_valid)
        && `SAME(sum_line_start) && `SAME(sum_line_end) && `SAME(sum_parity) && `SAME(code_valid)
        && `SAME(error_capture) && `SAME(error_parity) && `SAME(err_out_valid) && `SAME(err_out_parity)
        && `SAME(err_out) && `SAME(wr_idle);

    logic [39:0] slot_same;
    logic [2:0]  color_same;

    for (genvar i = 0; i < 40; i++) begin : g_slot
        assign slot_same[i] = `SAME(u_packer.g_slot[i].value);
    end

    for (genvar c = 0; c < 3; c++) begin : g_color
        logic [9:0] field_same;

        for (genvar k = 0; k < 10; k++) begin : g_field
            assign field_same[k] = `SAME(u_packer.run_field[c][k]);
        end

        assign color_same[c] = (&field_same) && `SAME(u_packer.g_color[c].previous)
            && `SAME(u_packer.g_color[c].run_length) && `SAME(u_packer.run_index[c])
            && `SAME(u_packer.overflow[c]) && `SAME(u_packer.g_hold[c].value);
    end

    assign packer_same = (&slot_same) && (&color_same) && `SAME(u_packer.position) && `SAME(u_packer.group)
        && `SAME(u_packer.block_row) && `SAME(u_packer.block) && `SAME(u_packer.group_complete)
        && `SAME(u_packer.complete_block) && `SAME(u_packer.complete_first) && `SAME(u_packer.pending)
        && `SAME(u_packer.hold_raw) && `SAME(u_packer.hold_block) && `SAME(u_packer.word_count);

    logic [4:0] entry_same;

    for (genvar i = 0; i < 5; i++) begin : g_entry
        assign entry_same[i] = `SAME(u_fm_interface.u_write_queue.g_entry[i].value)
            && `SAME(u_fm_interface.u_residual_queue.g_entry[i].value)
            && `SAME(u_fm_interface.u_prefetch_queue.g_entry[i].value);
    end

    assign memory_same = (&entry_same) && `SAME(u_fm_interface.write_position) && `SAME(u_fm_interface.write_word)
        && `SAME(u_fm_interface.write_row) && `SAME(u_fm_interface.assembly) && `SAME(u_fm_interface.hold_address)
        && `SAME(u_fm_interface.hold_data) && `SAME(u_fm_interface.hold_valid) && `SAME(u_fm_interface.fmw_valid)
        && `SAME(u_fm_interface.write_checking) && `SAME(u_fm_interface.fmw_kind) && `SAME(u_fm_interface.fmw_addr)
        && `SAME(u_fm_interface.fmw_data) && `SAME(u_fm_interface.residual_active)
        && `SAME(u_fm_interface.requests_done) && `SAME(u_fm_interface.request_word)
        && `SAME(u_fm_interface.request_row) && `SAME(u_fm_interface.fmr_req_valid)
        && `SAME(u_fm_interface.read_checking) && `SAME(u_fm_interface.fmr_req_kind)
        && `SAME(u_fm_interface.fmr_req_addr) && `SAME(u_fm_interface.read_position)
        && `SAME(u_fm_interface.residual_pop) && `SAME(u_fm_interface.last_residual)
        && `SAME(u_fm_interface.residual_used) && `SAME(u_fm_interface.residual_discard)
        && `SAME(u_fm_interface.prefetch_used)
        && `SAME(u_fm_interface.u_write_queue.write_pointer) && `SAME(u_fm_interface.u_write_queue.read_pointer)
        && `SAME(u_fm_interface.u_write_queue.count)
        && `SAME(u_fm_interface.u_residual_queue.write_pointer) && `SAME(u_fm_interface.u_residual_queue.read_pointer)
        && `SAME(u_fm_interface.u_residual_queue.count)
        && `SAME(u_fm_interface.u_prefetch_queue.write_pointer) && `SAME(u_fm_interface.u_prefetch_queue.read_pointer)
        && `SAME(u_fm_interface.u_prefetch_queue.count);

    assign reader_same = `SAME(u_prefetcher.slot) && `SAME(u_prefetcher.buffer) && `SAME(u_prefetcher.color)
        && `SAME(u_prefetcher.block) && `SAME(u_prefetcher.active) && `SAME(u_prefetcher.requested)
        && `SAME(u_prefetcher.received) && `SAME(u_prefetcher.group) && `SAME(u_prefetcher.second_word)
        && `SAME(u_prefetcher.parsed) && `SAME(u_prefetcher.write_pending) && `SAME(u_prefetcher.write_raw)
        && `SAME(u_prefetcher.fetch_done) && `SAME(u_prefetcher.low_word) && `SAME(u_prefetcher.high_word)
        && `SAME(u_code_memory.read_pending) && `SAME(u_code_memory.slot_read_data)
        && `SAME(u_plane_reader.slot_read) && `SAME(u_plane_reader.slot_read_address)
        && `SAME(u_plane_reader.plane) && `SAME(u_plane_reader.access_plane) && `SAME(u_plane_reader.capture_plane)
        && `SAME(u_plane_reader.access_valid) && `SAME(u_plane_reader.capture_valid)
        && `SAME(u_plane_reader.decode1_valid) && `SAME(u_plane_reader.decode2_valid)
        && `SAME(u_plane_reader.select_valid) && `SAME(u_plane_reader.plane_valid)
        && `SAME(u_plane_reader.decode1_end) && `SAME(u_plane_reader.decode1_last)
        && `SAME(u_plane_reader.decode1_bits) && `SAME(u_plane_reader.decode1_raw)
        && `SAME(u_plane_reader.decode2_index) && `SAME(u_plane_reader.decode2_bits)
        && `SAME(u_plane_reader.decode2_raw) && `SAME(u_plane_reader.select_bits)
        && `SAME(u_plane_reader.plane_data);

    logic [4:0]  skid_latch_same;
    logic [39:0] slot_latch_same;
    logic [4:0]  entry_latch_same;
    logic [3:0]  capture_latch_same;
    logic        latches_same;

`define LATCH(path) `SAME(path.u_cell.enable_latch)

    for (genvar i = 0; i < 5; i++) begin : g_skid_latch
        assign skid_latch_same[i] = `LATCH(g_skid[i].u_skid_gate);
    end

    for (genvar i = 0; i < 5; i++) begin : g_entry_latch
        assign entry_latch_same[i] = `LATCH(u_fm_interface.u_write_queue.g_entry[i].u_entry_gate)
            && `LATCH(u_fm_interface.u_residual_queue.g_entry[i].u_entry_gate)
            && `LATCH(u_fm_interface.u_prefetch_queue.g_entry[i].u_entry_gate);
    end

    for (genvar i = 0; i < 40; i++) begin : g_slot_latch
        assign slot_latch_same[i] = `LATCH(u_packer.g_slot[i].u_slot_gate);
    end

    for (genvar m = 0; m < 4; m++) begin : g_capture_latch
        assign capture_latch_same[m] = `LATCH(u_code_memory.g_capture[m].u_capture_gate);
    end

    assign latches_same = (&skid_latch_same) && (&slot_latch_same) && (&entry_latch_same)
        && (&capture_latch_same) && `LATCH(u_pix_data_gate) && `LATCH(u_fmr_data_gate)
        && `LATCH(u_packer.g_hold[0].u_hold_gate) && `LATCH(u_packer.g_hold[1].u_hold_gate)
        && `LATCH(u_packer.g_hold[2].u_hold_gate) && `LATCH(u_fm_interface.u_hold_gate)
        && `LATCH(u_fm_interface.u_write_port_gate) && `LATCH(u_fm_interface.u_read_port_gate)
        && `LATCH(u_prefetcher.u_low_gate) && `LATCH(u_prefetcher.u_high_gate)
        && `LATCH(u_plane_reader.u_decode1_gate) && `LATCH(u_plane_reader.u_decode2_gate)
        && `LATCH(u_plane_reader.u_select_gate) && `LATCH(u_plane_reader.u_output_gate);

    always_comb begin
        if (cycle == 3'd0) begin
            assume (inputs_same);
            assume (pixels_same);
            assume (packer_same);
            assume (memory_same);
            assume (reader_same);
            if (clk)
                assume (latches_same);
        end else begin
            assert (inputs_same);
            assert (pixels_same);
            assert (packer_same);
            assert (memory_same);
            assert (reader_same);
            assert (latches_same);
        end
    end

    // Check frame_start_q equal in cycle 1 and out of reset
    // A later reset may differ again in its first cycle.
    always_comb begin
        if (cycle == 3'd1)
            assert (`SAME(frame_start_q));
        assert (`SAME(frame_start_q) || !u_design.reset_n);
    end

    // Check the SRAM inputs equal in every cycle
    always_comb begin
        assert (`SAME(u_code_memory.enable) && `SAME(u_code_memory.write) && `SAME(u_code_memory.address)
            && `SAME(u_code_memory.slot_write_data));
    end

    // Compare every output in every cycle
    always_comb begin
        assert (mutant_out == design_out);
    end

endmodule
