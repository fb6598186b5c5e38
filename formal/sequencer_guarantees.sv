// Sequencer guarantees to the partitions

module sequencer_guarantees (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        sof_request,
    input  logic        frame_ok,
    input  logic        video_idle,
    input  logic        write_idle,
    input  logic [3:0]  wr_idle,
    input  logic [3:0]  fetch_done,
    input  logic        load_end,
    input  logic [15:0] unit_length,
    input  logic [19:0] transition_length
);

    logic        sof_grant;
    logic        frame_residual;
    logic        write_buffer;
    logic        fetch_valid;
    logic        fetch_slot;
    logic        fetch_buffer;
    logic [1:0]  fetch_color;
    logic [3:0]  fetch_block;
    logic        load_valid;
    logic        load_slot;
    logic [2:0]  load_plane;
    logic        load_request;
    logic [3:0]  load_block;
    logic        reset_request;
    logic [3:0]  reset_block;
    logic [1:0]  color;
    logic        dark;
    logic [4:0]  status;
    logic        late_reset;

    reset_sequencer u_design (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .sof_request      (sof_request),
        .frame_ok         (frame_ok),
        .video_idle       (video_idle),
        .sof_grant        (sof_grant),
        .frame_residual   (frame_residual),
        .write_buffer     (write_buffer),
        .write_idle       (write_idle),
        .wr_idle          (wr_idle),
        .fetch_done       (fetch_done),
        .fetch_valid      (fetch_valid),
        .fetch_slot       (fetch_slot),
        .fetch_buffer     (fetch_buffer),
        .fetch_color      (fetch_color),
        .fetch_block      (fetch_block),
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

    // Hold reset for three clock edges at the start
    // The clock gate latches have no reset and settle only while clk is low.
    logic [1:0] reset_edges = 2'd0;

    always_ff @(posedge clk) begin
        if (reset_edges != 2'd3)
            reset_edges <= reset_edges + 2'd1;
    end

    always_comb begin
        if (reset_edges != 2'd3)
            assume (!rst_n);
    end

    // Hold scan_en low as in functional mode
    always_comb begin
        assume (!scan_en);
    end

    // Count cycles since the last load
    logic [8:0] load_gap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            load_gap <= 9'd511;
        else if (load_valid)
            load_gap <= 9'd1;
        else if (load_gap != 9'd511)
            load_gap <= load_gap + 9'd1;
    end

    // Collect fetch_done since the last fetch
    logic       fetched;
    logic [3:0] done_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetched <= 1'b0;
            done_seen <= 4'd0;
        end else if (fetch_valid) begin
            fetched <= 1'b1;
            done_seen <= fetch_done;
        end else begin
            done_seen <= done_seen | fetch_done;
        end
    end

    // Check the spacing that the plane readers and prefetchers assume
    localparam logic [8:0] LOAD_CYCLES = 9'd216;

    always_comb begin
        if (rst_n) begin
            assert (!(load_valid && load_gap < LOAD_CYCLES));
            assert (!(fetch_valid && fetched && done_seen != 4'b1111));
        end
    end

    // Assume no fetch_done before the first fetch after reset
    // A prefetcher sends fetch_done only for a fetch that it has taken.
`ifndef EARLY_DONE
    always_comb begin
        if (!fetched && !fetch_valid)
            assume (fetch_done == 4'd0);
    end
`endif

    // Follow the done mask of the mutant that collects fetch_done while idle
    logic [3:0] idle_mask;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            idle_mask <= 4'd0;
        else if (u_design.fetch_go)
            idle_mask <= 4'd0;
        else
            idle_mask <= idle_mask | fetch_done;
    end

    // Check that the idle mutant never sets a slot that is not ready
    always_comb begin
        if (rst_n && !u_design.fetch_go && !u_design.fetch_busy && (idle_mask | fetch_done) == 4'b1111)
            assert (u_design.slot_ready[u_design.fetch_slot]);
    end

    // Note each load of the stage registers
    logic stage_loaded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage_loaded <= 1'b0;
        else if (u_design.u_stage_gate.enable)
            stage_loaded <= 1'b1;
    end

    // Check that stage_field is read only after a load
    always_comb begin
        if (rst_n)
            assert (!u_design.stage_valid || stage_loaded);
    end

    // Tie the counters to the monitors so that the proof closes by induction
    always_comb begin
        if (rst_n) begin
            assert (u_design.busy_zero == (u_design.busy_count == 8'd0));
            assert (!load_valid || u_design.busy_count == 8'd215);
            assert (load_valid || load_gap > 9'd215 || u_design.busy_count == 8'(9'd215 - load_gap));
            assert (!fetch_valid || (u_design.fetch_busy && u_design.done_mask == 4'd0));
            assert (!fetched || fetch_valid || u_design.fetch_busy || done_seen == 4'b1111);
            assert (!fetched || fetch_valid || !u_design.fetch_busy || u_design.done_mask == done_seen);
            assert (fetched || fetch_valid || (!u_design.fetch_busy && idle_mask == 4'd0));
            assert (!(fetched || fetch_valid) || u_design.fetch_busy || u_design.slot_ready[u_design.fetch_slot]);
        end
    end

endmodule
