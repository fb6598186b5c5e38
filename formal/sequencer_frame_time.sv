// Sequencer frame time without reset

module sequencer_frame_time (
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

    sequencer_frame_time_mutant u_mutant (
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

    // Count time_ahead as the design does, with its reset
    // The mutant's time_ahead starts from any value and keeps it through every reset.
    logic [23:0] design_time_ahead;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            design_time_ahead <= 24'd1;
        else if (u_mutant.start_frame)
            design_time_ahead <= 24'd2;
        else if (u_mutant.running)
            design_time_ahead <= u_mutant.next_time + 24'd2;
    end

    // Check time_ahead equal wherever it is read
    // Every read is qualified by running, or by issue for candidate_match.
    always_comb begin
        if (rst_n) begin
            assert (!u_mutant.running || u_mutant.time_ahead == design_time_ahead);
            assert (!u_mutant.issue || u_mutant.running);
        end
    end

    // Tie the step register to running so that the proof closes by induction
    // STEP_IDLE is step 0 and STEP_WRITE step 17, the last.
    always_comb begin
        if (rst_n) begin
            assert (u_mutant.running == (u_mutant.state != 5'd0));
            assert (u_mutant.state <= 5'd17);
        end
    end

endmodule
