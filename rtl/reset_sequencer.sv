// Reset sequencer

module reset_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        sof_request,
    input  logic        frame_ok,
    input  logic        video_idle,
    output logic        sof_grant,
    output logic        frame_residual,

    output logic        write_buffer,
    input  logic        write_idle,

    input  logic [3:0]  wr_idle,
    input  logic [3:0]  fetch_done,
    output logic        fetch_valid,
    output logic        fetch_slot,
    output logic        fetch_buffer,
    output logic [1:0]  fetch_color,
    output logic [3:0]  fetch_block,
    output logic        load_valid,
    output logic        load_slot,
    output logic [2:0]  load_plane,

    output logic        load_request,
    output logic [3:0]  load_block,
    output logic        reset_request,
    output logic [3:0]  reset_block,
    output logic [1:0]  color,
    output logic        dark,
    input  logic        load_end,

    input  logic [15:0] unit_length,
    input  logic [19:0] transition_length,
    output logic [4:0]  status,
    output logic        late_reset
);

    localparam int BLOCKS = 15;
    localparam logic [3:0] LAST_BLOCK = 4'd14;
    localparam logic [1:0] FIELD_NONE = 2'd3;
    localparam logic [7:0] LOAD_SPACING = 8'd215;
    localparam logic [7:0] HOLD_LIMIT = 8'd17;

    typedef enum logic [4:0] {
        STEP_IDLE,
        STEP_UNIT_SPAN,
        STEP_DARK_START,
        STEP_FIELD_LENGTH,
        STEP_FIRST_GAP,
        STEP_PHASE,
        STEP_START_PLANES,
        STEP_SCAN,
        STEP_DECIDE,
        STEP_HOLD,
        STEP_MULTIPLY,
        STEP_OFFSET,
        STEP_REMOVE_UNIT,
        STEP_PLANE_END,
        STEP_NEXT_PLANE,
        STEP_NEXT_FIELD,
        STEP_ADD_BLOCK,
        STEP_WRITE
    } step_t;

    localparam int OPERAND_A_ACC = 0;
    localparam int OPERAND_A_UNIT_TIMES_64 = 1;
    localparam int OPERAND_A_DUE = 2;
    localparam int OPERAND_A_FIELD = 3;
    localparam int OPERAND_B_UNIT = 0;
    localparam int OPERAND_B_TRANSITION = 1;
    localparam int OPERAND_B_FIELD_GAP = 2;
    localparam int OPERAND_B_QUOTIENT = 3;
    localparam int OPERAND_B_SEARCH = 4;
    localparam int OPERAND_B_MULTIPLE = 5;
    localparam int OPERAND_B_ACC = 6;
    localparam int OPERAND_B_SPAN = 7;
    localparam int OPERAND_B_BLOCK = 8;

    // Keep the state encoding as written, so that the netlist's state registers
    // match the RTL's one for one.
    (* fsm_encoding = "none" *)
    step_t       state;
    step_t       state_next;
    step_t       state_after;

    // Frame buffers and display frame
    logic        display_buffer;
    logic [1:0]  complete;
    logic        running;
    logic [2:0]  idle_count;
    logic        idle_now;
    logic        idle_stable;
    logic        boundary_match;
    logic        frame_last;
    logic        field_boundary;
    logic        dark_match;
    logic        grant;
    logic [1:0]  complete_granted;
    logic [1:0]  complete_after;
    logic        swap;
    logic        write_after;
    logic        display_after;
    logic        start_frame;
    logic        stop_frame;

    // Schedule registers and frame constants
    logic [15:0] unit_effective;
    logic [15:0] unit;
    logic [19:0] transition;
    logic [23:0] unit_wide;
    logic [23:0] transition_wide;
    logic [23:0] field_length;
    logic [18:0] phase_step;
    logic [23:0] phase_wide;
    logic [23:0] next_time;
    logic [23:0] time_ahead;
    logic        candidate_match;
    logic [23:0] field_start_next;
    logic [23:0] dark_start;
    logic        in_tail;
    logic        released;
    logic        release_armed;
    logic [1:0]  release_field;
    logic        release_now;

    // Divider for floor(U/5)
    logic [15:0] divide_shift;
    logic [2:0]  divide_remainder;
    logic [4:0]  divide_count;
    logic [3:0]  divide_trial;
    logic        divide_fits;
    logic        divide_done;

    // Shared adder
    logic [23:0] acc;
    logic [3:0]  operand_a;
    logic [8:0]  operand_b;
    logic        operand_subtract;
    logic [3:0]  operand_a_next;
    logic [8:0]  operand_b_next;
    logic        select_span;
    logic        select_phase;
    logic        operand_subtract_next;
    logic [23:0] alu_a;
    logic [23:0] alu_b;
    logic        alu_subtract;
    logic [23:0] alu_result;
    logic        acc_write;

    // Start-plane search
    logic [3:0]  setup_block;
    logic [23:0] setup_due;
    logic        setup_room;
    logic [2:0]  setup_plane;
    logic [23:0] span;
    logic        span_clk;
    logic        setup_above;
    logic        setup_aligned;
    logic        setup_store;
    logic [1:0]  multiply_count;
    logic [3:0]  multiplier;

    // Block state
    logic [23:0] pending_due   [BLOCKS];
    logic [2:0]  pending_plane [BLOCKS];
    logic [2:0]  pending_step  [BLOCKS];
    logic [1:0]  pending_field [BLOCKS];
    logic [2:0]  start_plane   [BLOCKS];
    logic        start_aligned [BLOCKS];
    logic [BLOCKS-1:0] awaiting;
    logic [BLOCKS-1:0] load_ended;
    logic [BLOCKS-1:0] reached;
    logic [BLOCKS-1:0] late;
    logic [BLOCKS-1:0] pending_write;
    logic [23:0] write_due;
    logic [2:0]  write_plane;
    logic [2:0]  write_step;
    logic [1:0]  write_field;

    // Scan pipeline
    logic        scan_start;
    logic        scan_feed;
    logic [3:0]  scan_index;
    logic        stage_valid;
    logic [3:0]  stage_block;
    logic [23:0] stage_due;
    logic [2:0]  stage_plane;
    logic [2:0]  stage_step;
    logic [1:0]  stage_field;
    logic [2:0]  stage_start_plane;
    logic        stage_start_aligned;
    logic        stage_eligible;
    logic [1:0]  stage_ready;
    logic        stage_pending;
    logic [1:0]  scan_ready;

    // Scan results
    logic [1:0]  rank_valid;
    logic [23:0] rank_due   [2];
    logic [3:0]  rank_block [2];
    logic [1:0]  rank_field [2];
    logic        rank_first;
    logic [1:0]  rank_below;
    logic        rank_update;
    logic        first_valid;
    logic [3:0]  first_block;
    logic [1:0]  first_field;
    logic        second_valid;
    logic [3:0]  second_block;
    logic [1:0]  second_field;
    logic        candidate_valid;
    logic [23:0] candidate_due;
    logic [3:0]  candidate_block;
    logic        candidate_slot;
    logic [2:0]  candidate_plane;
    logic [2:0]  candidate_step;
    logic [1:0]  candidate_field;
    logic [2:0]  candidate_start_plane;
    logic        candidate_start_aligned;
    logic        candidate_last;
    logic        earlier_first;
    logic        earlier_second;
    logic        candidate_update;

    // Slots and fetch
    logic [1:0]  tag_valid;
    logic [1:0]  tag_buffer;
    logic [1:0]  tag_color [2];
    logic [3:0]  tag_block [2];
    logic [1:0]  slot_ready;
    logic        fetch_busy;
    logic [3:0]  done_mask;
    logic [3:0]  done_seen;
    logic [1:0]  first_in_slot;
    logic [1:0]  second_in_slot;
    logic        need_first;
    logic        need_second;
    logic [1:0]  slot_loading;
    logic [1:0]  slot_free;
    logic        victim;
    logic        fetch_go;
    logic [3:0]  target_block;
    logic [1:0]  target_field;

    // Loads in flight
    logic [7:0]  busy_count;
    logic        busy_zero;
    logic        busy_short;
    logic        issue;
    logic        hold;
    logic        due_passed;
    logic [1:0]  outstanding;
    logic [3:0]  head_block;
    logic        head_slot;
    logic [3:0]  tail_block;
    logic        tail_slot;
    logic        pop;

    // Block resets
    logic [BLOCKS-1:0] hit;
    logic [BLOCKS-1:0] ready;
    logic [BLOCKS-1:0] fire_onehot;
    logic        fire;
    logic [3:0]  fire_block;

    // Gated clocks
    logic        shadow_clk;
    logic        length_clk;
    logic        phase_clk;
    logic        field_start_clk;
    logic        dark_start_clk;
    logic        acc_clk;
    logic        divide_clk;
    logic        stage_clk;
    logic        candidate_clk;

    assign unit_wide = {8'd0, unit};
    assign transition_wide = {4'd0, transition};
    assign phase_wide = {5'd0, phase_step};

    // Filter the idle inputs
    // The idle inputs arrive through stations of different depth, so a word moving between
    // two of them can be missed for a cycle or two. Require eight quiet cycles in a row.
    assign idle_now = (&wr_idle) && write_idle && video_idle;
    assign idle_stable = idle_now && (idle_count == 3'd7);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_count <= '0;
        end else if (!idle_now) begin
            idle_count <= '0;
        end else if (idle_count != 3'd7) begin
            idle_count <= idle_count + 3'd1;
        end
    end

    // Detect field and frame ends
    // Both matches are registered from time_ahead, the frame time of the next cycle. A frame
    // start, a reload of the compared register and the match itself clear them, because none of
    // these can be followed by a match one cycle later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            boundary_match <= 1'b0;
            dark_match <= 1'b0;
        end else begin
            boundary_match <= !start_frame && running && !boundary_match && (state != STEP_FIELD_LENGTH)
                && (time_ahead == field_start_next);
            dark_match <= !start_frame && running && !dark_match && (state != STEP_DARK_START)
                && (time_ahead == dark_start);
        end
    end

    assign frame_last = boundary_match && (color == 2'd2);
    assign field_boundary = boundary_match && (color != 2'd2);

    // Grant the frame and swap buffers
    assign grant = sof_request && idle_stable && !sof_grant && (!running || frame_last);
    assign complete_granted[0] = complete[0] || (frame_ok && !write_buffer);
    assign complete_granted[1] = complete[1] || (frame_ok && write_buffer);
    assign swap = complete_granted[write_buffer];
    assign write_after = swap ? !write_buffer : write_buffer;
    assign display_after = swap ? write_buffer : display_buffer;

    always_comb begin
        complete_after = complete_granted;
        complete_after[write_after] = 1'b0;
    end

    assign start_frame = (grant && complete_after[display_after]) || (frame_last && !sof_request);
    assign stop_frame = frame_last && !start_frame;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sof_grant <= 1'b0;
            frame_residual <= 1'b0;
            write_buffer <= 1'b0;
            display_buffer <= 1'b0;
            complete <= 2'b00;
            running <= 1'b0;
        end else begin
            sof_grant <= grant;
            if (grant) begin
                frame_residual <= swap;
                write_buffer <= write_after;
                display_buffer <= display_after;
                complete <= complete_after;
            end
            if (start_frame) begin
                running <= 1'b1;
            end else if (stop_frame) begin
                running <= 1'b0;
            end
        end
    end

    assign status = {running, display_buffer, write_buffer, complete};

    // Copy the schedule registers
    // A unit length of 0 is taken as 1, so that every field has a dark interval and an end.
    assign unit_effective = (unit_length == 16'd0) ? 16'd1 : unit_length;

    clock_gate u_shadow_gate (
        .clk        (clk),
        .enable     (start_frame),
        .test_enable(scan_en),
        .gated_clk  (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            unit <= '0;
            transition <= '0;
        end else begin
            unit <= unit_effective;
            transition <= transition_length;
        end
    end

    // Count frame time
    // next_time holds the frame time of the following cycle, so a compare against it sets a
    // register in exactly the cycle of the event. time_ahead is always next_time + 1 and feeds
    // the due-time compares, so it is counted from next_time to keep its own fanout low.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_time <= '0;
            time_ahead <= 24'd1;
        end else if (start_frame) begin
            next_time <= 24'd1;
            time_ahead <= 24'd2;
        end else if (running) begin
            next_time <= time_ahead;
            time_ahead <= next_time + 24'd2;
        end
    end

    // Track color and dark interval
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            color <= 2'd0;
            in_tail <= 1'b0;
            released <= 1'b0;
        end else begin
            if (start_frame) begin
                color <= 2'd0;
            end else if (field_boundary) begin
                color <= color + 2'd1;
            end
            if (start_frame || field_boundary) begin
                in_tail <= 1'b0;
            end else if (dark_match) begin
                in_tail <= 1'b1;
            end
            if (start_frame || field_boundary) begin
                released <= 1'b0;
            end else if (release_now) begin
                released <= 1'b1;
            end
        end
    end

    assign dark = !running || in_tail || !released;

    // Advance field and dark starts
    clock_gate u_field_start_gate (
        .clk        (clk),
        .enable     ((state == STEP_FIELD_LENGTH) || field_boundary),
        .test_enable(scan_en),
        .gated_clk  (field_start_clk)
    );

    always_ff @(posedge field_start_clk or negedge rst_n) begin
        if (!rst_n) begin
            field_start_next <= '0;
        end else if (state == STEP_FIELD_LENGTH) begin
            field_start_next <= alu_result;
        end else begin
            field_start_next <= field_start_next + field_length;
        end
    end

    clock_gate u_dark_start_gate (
        .clk        (clk),
        .enable     ((state == STEP_DARK_START) || dark_match),
        .test_enable(scan_en),
        .gated_clk  (dark_start_clk)
    );

    always_ff @(posedge dark_start_clk or negedge rst_n) begin
        if (!rst_n) begin
            dark_start <= '0;
        end else if (state == STEP_DARK_START) begin
            dark_start <= alu_result;
        end else begin
            dark_start <= dark_start + field_length;
        end
    end

    clock_gate u_length_gate (
        .clk        (clk),
        .enable     (state == STEP_FIELD_LENGTH),
        .test_enable(scan_en),
        .gated_clk  (length_clk)
    );

    always_ff @(posedge length_clk or negedge rst_n) begin
        if (!rst_n) begin
            field_length <= '0;
        end else begin
            field_length <= alu_result;
        end
    end

    // Divide U by 5
    assign divide_trial = {divide_remainder, divide_shift[15]};
    assign divide_fits = (divide_trial >= 4'd5);
    assign divide_done = (divide_count == 5'd0);

    clock_gate u_divide_gate (
        .clk        (clk),
        .enable     (start_frame || !divide_done),
        .test_enable(scan_en),
        .gated_clk  (divide_clk)
    );

    always_ff @(posedge divide_clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_shift <= '0;
            divide_remainder <= '0;
            divide_count <= '0;
        end else if (start_frame) begin
            divide_shift <= unit_effective;
            divide_remainder <= '0;
            divide_count <= 5'd16;
        end else begin
            divide_shift <= {divide_shift[14:0], divide_fits};
            divide_remainder <= divide_fits ? 3'(divide_trial - 4'd5) : divide_trial[2:0];
            divide_count <= divide_count - 5'd1;
        end
    end

    clock_gate u_phase_gate (
        .clk        (clk),
        .enable     ((state == STEP_PHASE) && divide_done),
        .test_enable(scan_en),
        .gated_clk  (phase_clk)
    );

    always_ff @(posedge phase_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_step <= '0;
        end else begin
            phase_step <= alu_result[18:0];
        end
    end

    // Hold the shifted unit length
    // span is U shifted by setup_plane + 1 during the start-plane search, and by the plane
    // that the next adder step needs after an issue, so no shifter sits in front of the adder.
    clock_gate u_span_gate (
        .clk        (clk),
        .enable     ((state == STEP_PHASE) || (state == STEP_START_PLANES) || (state == STEP_REMOVE_UNIT)
                     || (state == STEP_DECIDE) || (state == STEP_HOLD)),
        .test_enable(scan_en),
        .gated_clk  (span_clk)
    );

    always_ff @(posedge span_clk or negedge rst_n) begin
        if (!rst_n) begin
            span <= '0;
        end else if (state == STEP_PHASE) begin
            span <= unit_wide << 1;
        end else if (state == STEP_START_PLANES) begin
            if (setup_above) begin
                span <= span << 1;
            end
        end else if (state == STEP_REMOVE_UNIT) begin
            span <= unit_wide << (candidate_start_plane + 3'd1);
        end else begin
            span <= unit_wide << candidate_plane;
        end
    end

    // Find each block's start plane
    // During the search acc holds q_b - S_(k+1) for block b and plane k, so its sign bit
    // alone tells whether q_b has reached the next plane. Stepping to the next plane subtracts
    // span; moving to the next block adds P. A block starts exactly on its plane only when the
    // step onto that plane left acc at zero, or for block 0 on plane 0. setup_room is
    // setup_plane < 5, kept as a flop because setup_above steers the adder.
    assign setup_above = setup_room && !acc[23];

    assign setup_store = (state == STEP_START_PLANES) && !setup_above;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_block <= '0;
            setup_due <= '0;
            setup_plane <= '0;
            setup_room <= 1'b1;
            setup_aligned <= 1'b0;
            multiply_count <= '0;
            multiplier <= '0;
        end else begin
            if (state == STEP_PHASE) begin
                setup_block <= '0;
                setup_due <= transition_wide;
                setup_plane <= '0;
                setup_room <= 1'b1;
                setup_aligned <= 1'b1;
            end else if (state == STEP_START_PLANES) begin
                if (setup_above) begin
                    setup_plane <= setup_plane + 3'd1;
                    setup_room <= (setup_plane < 3'd4);
                end else begin
                    setup_block <= setup_block + 4'd1;
                    setup_due <= setup_due + 24'd1;
                end
                setup_aligned <= setup_above && (acc == '0);
            end
            if (state == STEP_MULTIPLY) begin
                multiply_count <= multiply_count + 2'd1;
                multiplier <= multiplier << 1;
            end else begin
                multiply_count <= 2'd0;
                multiplier <= candidate_block;
            end
        end
    end

    // Select adder operands for the next step
    // The operand choice is registered one-hot from the next state, so that the wide operand
    // multiplexers start from flops instead of from the decoded state. No select means zero.
    always_comb begin
        operand_a_next = '0;
        operand_b_next = '0;
        operand_subtract_next = 1'b0;
        case (state_after)
            STEP_UNIT_SPAN: begin
                operand_a_next[OPERAND_A_UNIT_TIMES_64] = 1'b1;
                operand_b_next[OPERAND_B_UNIT] = 1'b1;
                operand_subtract_next = 1'b1;
            end
            STEP_DARK_START: begin
                operand_a_next[OPERAND_A_ACC] = 1'b1;
                operand_b_next[OPERAND_B_TRANSITION] = 1'b1;
            end
            STEP_FIELD_LENGTH: begin
                operand_a_next[OPERAND_A_ACC] = 1'b1;
                operand_b_next[OPERAND_B_FIELD_GAP] = 1'b1;
            end
            STEP_FIRST_GAP: begin
                operand_b_next[OPERAND_B_UNIT] = 1'b1;
                operand_subtract_next = 1'b1;
            end
            STEP_PHASE: begin
                operand_b_next[OPERAND_B_QUOTIENT] = 1'b1;
            end
            STEP_START_PLANES: begin
                operand_a_next[OPERAND_A_ACC] = 1'b1;
                operand_b_next[OPERAND_B_SEARCH] = 1'b1;
            end
            STEP_MULTIPLY: begin
                operand_b_next[OPERAND_B_MULTIPLE] = 1'b1;
            end
            STEP_OFFSET: begin
                operand_a_next[OPERAND_A_DUE] = 1'b1;
                operand_b_next[OPERAND_B_ACC] = 1'b1;
                operand_subtract_next = 1'b1;
            end
            STEP_REMOVE_UNIT: begin
                operand_a_next[OPERAND_A_ACC] = 1'b1;
                operand_b_next[OPERAND_B_UNIT] = 1'b1;
                operand_subtract_next = 1'b1;
            end
            STEP_PLANE_END: begin
                operand_a_next[OPERAND_A_ACC] = 1'b1;
                operand_b_next[OPERAND_B_SPAN] = 1'b1;
            end
            STEP_NEXT_PLANE: begin
                operand_a_next[OPERAND_A_DUE] = 1'b1;
                operand_b_next[OPERAND_B_SPAN] = 1'b1;
            end
            STEP_NEXT_FIELD: begin
                operand_a_next[OPERAND_A_FIELD] = 1'b1;
                operand_b_next[OPERAND_B_TRANSITION] = 1'b1;
            end
            STEP_ADD_BLOCK: begin
                operand_a_next[OPERAND_A_ACC] = 1'b1;
                operand_b_next[OPERAND_B_BLOCK] = 1'b1;
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_a <= '0;
            operand_b <= '0;
            operand_subtract <= 1'b0;
        end else begin
            operand_a <= operand_a_next;
            operand_b <= operand_b_next;
            operand_subtract <= operand_subtract_next;
        end
    end

    // Drive the adder
    assign select_span = operand_b[OPERAND_B_SPAN] || (operand_b[OPERAND_B_SEARCH] && setup_above);
    assign select_phase = (operand_b[OPERAND_B_SEARCH] && !setup_above)
        || (operand_b[OPERAND_B_MULTIPLE] && multiplier[3]);

    // The phase and multiply steps pick operand A by operand B's select, which is set in
    // exactly those steps. Separate select flops would be equal, and synthesis merges them.
    assign alu_a = ({24{operand_a[OPERAND_A_ACC]}} & acc)
        | ({24{operand_a[OPERAND_A_UNIT_TIMES_64]}} & (unit_wide << 6))
        | ({24{operand_b[OPERAND_B_QUOTIENT]}} & (unit_wide << 2))
        | ({24{operand_b[OPERAND_B_MULTIPLE] && (multiply_count != 2'd0)}} & (acc << 1))
        | ({24{operand_a[OPERAND_A_DUE]}} & candidate_due)
        | ({24{operand_a[OPERAND_A_FIELD] && (candidate_field == 2'd0)}} & field_length)
        | ({24{operand_a[OPERAND_A_FIELD] && (candidate_field != 2'd0)}} & (field_length << 1));

    assign alu_b = ({24{operand_b[OPERAND_B_UNIT]}} & unit_wide)
        | ({24{operand_b[OPERAND_B_TRANSITION]}} & transition_wide)
        | ({24{operand_b[OPERAND_B_FIELD_GAP]}} & 24'd15)
        | ({24{operand_b[OPERAND_B_QUOTIENT]}} & {8'd0, divide_shift})
        | ({24{select_span}} & span)
        | ({24{select_phase}} & phase_wide)
        | ({24{operand_b[OPERAND_B_ACC]}} & acc)
        | ({24{operand_b[OPERAND_B_BLOCK]}} & {20'd0, candidate_block});

    assign alu_subtract = operand_subtract || (operand_b[OPERAND_B_SEARCH] && setup_above);

    assign alu_result = alu_a + (alu_b ^ {24{alu_subtract}}) + {23'd0, alu_subtract};

    // Load the accumulator
    always_comb begin
        acc_write = 1'b1;
        case (state)
            STEP_IDLE, STEP_PHASE, STEP_SCAN, STEP_DECIDE, STEP_HOLD, STEP_WRITE: begin
                acc_write = 1'b0;
            end
            default: begin
            end
        endcase
    end

    clock_gate u_acc_gate (
        .clk        (clk),
        .enable     (acc_write),
        .test_enable(scan_en),
        .gated_clk  (acc_clk)
    );

    always_ff @(posedge acc_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc <= '0;
        end else begin
            acc <= alu_result;
        end
    end

    // Step the scheduler
    assign candidate_last = (candidate_step == 3'd6) || ((candidate_step == 3'd5) && candidate_start_aligned);
    assign issue = ((state == STEP_DECIDE) || (state == STEP_HOLD)) && candidate_valid && busy_zero;
    // Wait for the streaming load instead of scanning again when it ends within one scan, so
    // that back-to-back requests stay exactly 216 cycles apart.
    assign hold = (state == STEP_DECIDE) && candidate_valid && busy_short;

    always_comb begin
        state_next = state;
        case (state)
            STEP_IDLE: begin
            end
            STEP_UNIT_SPAN: begin
                state_next = STEP_DARK_START;
            end
            STEP_DARK_START: begin
                state_next = STEP_FIELD_LENGTH;
            end
            STEP_FIELD_LENGTH: begin
                state_next = STEP_FIRST_GAP;
            end
            STEP_FIRST_GAP: begin
                state_next = STEP_PHASE;
            end
            STEP_PHASE: begin
                if (divide_done) begin
                    state_next = STEP_START_PLANES;
                end
            end
            STEP_START_PLANES: begin
                if (setup_store && (setup_block == LAST_BLOCK)) begin
                    state_next = STEP_SCAN;
                end
            end
            STEP_SCAN: begin
                if (stage_valid && (stage_block == LAST_BLOCK)) begin
                    state_next = STEP_DECIDE;
                end
            end
            STEP_DECIDE, STEP_HOLD: begin
                if (issue) begin
                    if (candidate_last && (candidate_field == 2'd2)) begin
                        state_next = STEP_WRITE;
                    end else if (candidate_last) begin
                        state_next = STEP_NEXT_FIELD;
                    end else if (candidate_step == 3'd0) begin
                        state_next = STEP_MULTIPLY;
                    end else begin
                        state_next = STEP_NEXT_PLANE;
                    end
                end else if (hold) begin
                    state_next = STEP_HOLD;
                end else if (state == STEP_DECIDE) begin
                    state_next = STEP_SCAN;
                end
            end
            STEP_MULTIPLY: begin
                if (multiply_count == 2'd3) begin
                    state_next = STEP_OFFSET;
                end
            end
            STEP_OFFSET: begin
                state_next = STEP_REMOVE_UNIT;
            end
            STEP_REMOVE_UNIT: begin
                state_next = STEP_PLANE_END;
            end
            STEP_PLANE_END, STEP_NEXT_PLANE, STEP_ADD_BLOCK: begin
                state_next = STEP_WRITE;
            end
            STEP_NEXT_FIELD: begin
                state_next = STEP_ADD_BLOCK;
            end
            STEP_WRITE: begin
                state_next = STEP_SCAN;
            end
            default: begin
                state_next = STEP_IDLE;
            end
        endcase
    end

    always_comb begin
        if (start_frame) begin
            state_after = STEP_UNIT_SPAN;
        end else if (stop_frame) begin
            state_after = STEP_IDLE;
        end else begin
            state_after = state_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STEP_IDLE;
        end else begin
            state <= state_after;
        end
    end

    // Decode the scan start from registers
    // This equals a change of state_next to STEP_SCAN, written out so that it does not wait
    // for issue and the next-state mux.
    assign scan_start = (state == STEP_WRITE)
        || ((state == STEP_START_PLANES) && !setup_above && (setup_block == LAST_BLOCK))
        || ((state == STEP_DECIDE) && !(candidate_valid && (busy_zero || busy_short)));

    // Write pending loads
    // The data select uses the state alone, because setup_store comes late from the start-plane
    // compare and only the bank enables need it.
    always_comb begin
        pending_write = '0;
        write_due = acc;
        write_plane = candidate_plane;
        write_step = candidate_step;
        write_field = candidate_field;
        if (state == STEP_START_PLANES) begin
            pending_write[setup_block] = setup_store;
            write_due = setup_due;
            write_plane = setup_plane;
            write_step = 3'd0;
            write_field = 2'd0;
        end else if (state == STEP_WRITE) begin
            pending_write[candidate_block] = 1'b1;
            if (candidate_last) begin
                write_plane = candidate_start_plane;
                write_step = 3'd0;
                write_field = (candidate_field == 2'd2) ? FIELD_NONE : candidate_field + 2'd1;
            end else begin
                write_plane = (candidate_plane == 3'd5) ? 3'd0 : candidate_plane + 3'd1;
                write_step = candidate_step + 3'd1;
            end
        end
    end

    // Hold per-block banks
    for (genvar b = 0; b < BLOCKS; b++) begin : g_block
        logic        pending_clk;
        logic        reset_clk;
        logic        reset_write;
        logic [23:0] due_bank;
        logic [2:0]  plane_bank;
        logic [2:0]  step_bank;
        logic [1:0]  field_bank;
        logic [2:0]  start_plane_bank;
        logic        start_aligned_bank;
        logic [23:0] reset_bank;
        logic        bank_match;
        logic        match;

        clock_gate u_pending_gate (
            .clk        (clk),
            .enable     (pending_write[b]),
            .test_enable(scan_en),
            .gated_clk  (pending_clk)
        );

        always_ff @(posedge pending_clk or negedge rst_n) begin
            if (!rst_n) begin
                due_bank <= '0;
                plane_bank <= '0;
                step_bank <= '0;
                field_bank <= FIELD_NONE;
            end else begin
                due_bank <= write_due;
                plane_bank <= write_plane;
                step_bank <= write_step;
                field_bank <= write_field;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                start_plane_bank <= '0;
                start_aligned_bank <= 1'b0;
            end else if (setup_store && (setup_block == 4'(b))) begin
                start_plane_bank <= setup_plane;
                start_aligned_bank <= setup_aligned;
            end
        end

        assign reset_write = issue && (candidate_block == 4'(b));

        clock_gate u_reset_gate (
            .clk        (clk),
            .enable     (reset_write),
            .test_enable(scan_en),
            .gated_clk  (reset_clk)
        );

        // Keep the due time of the issued load
        // The block's own pending due time equals candidate_due at its issue, since no pending
        // write falls between the scan and the issue. Taking it keeps candidate_due's fanout low.
        always_ff @(posedge reset_clk or negedge rst_n) begin
            if (!rst_n) begin
                reset_bank <= '0;
            end else begin
                reset_bank <= due_bank;
            end
        end

        // Compare the due time one cycle early
        // match is next_time == reset_bank, registered from the values both will have in the
        // next cycle, so that the reset pick starts from a flop. A block still waiting for its
        // due time has reset_bank above 1, so a frame start clears match without a compare.
        always_comb begin
            if (start_frame) begin
                bank_match = 1'b0;
            end else if (reset_write) begin
                bank_match = candidate_match;
            end else if (running) begin
                bank_match = (reset_bank == time_ahead);
            end else begin
                bank_match = match;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                match <= 1'b1;
            end else begin
                match <= bank_match;
            end
        end

        assign pending_due[b] = due_bank;
        assign pending_plane[b] = plane_bank;
        assign pending_step[b] = step_bank;
        assign pending_field[b] = field_bank;
        assign start_plane[b] = start_plane_bank;
        assign start_aligned[b] = start_aligned_bank;
        assign hit[b] = awaiting[b] && !reached[b] && match;
    end

    // Scan one block a cycle
    always_comb begin
        for (int s = 0; s < 2; s++) begin
            scan_ready[s] = slot_ready[s] && tag_valid[s] && (tag_buffer[s] == display_buffer)
                && (tag_color[s] == pending_field[scan_index]) && (tag_block[s] == scan_index);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_index <= '0;
            scan_feed <= 1'b0;
            stage_valid <= 1'b0;
        end else if (scan_start) begin
            scan_index <= '0;
            scan_feed <= 1'b1;
            stage_valid <= 1'b0;
        end else if (state == STEP_SCAN) begin
            stage_valid <= scan_feed;
            if (scan_index == LAST_BLOCK) begin
                scan_feed <= 1'b0;
            end else begin
                scan_index <= scan_index + 4'd1;
            end
        end
    end

    clock_gate u_stage_gate (
        .clk        (clk),
        .enable     ((state == STEP_SCAN) && scan_feed),
        .test_enable(scan_en),
        .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_block <= '0;
            stage_due <= '0;
            stage_plane <= '0;
            stage_step <= '0;
            stage_field <= '0;
            stage_start_plane <= '0;
            stage_start_aligned <= 1'b0;
            stage_eligible <= 1'b0;
            stage_ready <= '0;
        end else begin
            stage_block <= scan_index;
            stage_due <= pending_due[scan_index];
            stage_plane <= pending_plane[scan_index];
            stage_step <= pending_step[scan_index];
            stage_field <= pending_field[scan_index];
            stage_start_plane <= start_plane[scan_index];
            stage_start_aligned <= start_aligned[scan_index];
            stage_eligible <= !awaiting[scan_index] && (pending_field[scan_index] != FIELD_NONE);
            stage_ready <= scan_ready;
        end
    end

    // Keep the two earliest pending loads and the earliest ready one
    // The two earliest loads sit in two rank registers and rank_first names the earlier one. A
    // new entry always overwrites the later one and becomes first if it beats both, so no
    // due time moves between the registers and the compares drive only a few enables.
    assign stage_pending = stage_valid && (stage_field != FIELD_NONE);

    always_comb begin
        for (int r = 0; r < 2; r++) begin
            rank_below[r] = !rank_valid[r] || (stage_due < rank_due[r]);
        end
    end

    assign earlier_first = rank_below[rank_first];
    assign earlier_second = rank_below[!rank_first];
    assign rank_update = stage_pending && (earlier_first || earlier_second);
    assign candidate_update = stage_valid && stage_eligible && (stage_ready != 2'b00)
        && (!candidate_valid || (stage_due < candidate_due));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rank_valid <= '0;
            rank_first <= 1'b0;
            candidate_valid <= 1'b0;
        end else if (scan_start) begin
            rank_valid <= '0;
            candidate_valid <= 1'b0;
        end else if (state == STEP_SCAN) begin
            if (rank_update) begin
                rank_valid[!rank_first] <= 1'b1;
            end
            if (stage_pending && earlier_first) begin
                rank_first <= !rank_first;
            end
            if (candidate_update) begin
                candidate_valid <= 1'b1;
            end
        end
    end

    for (genvar r = 0; r < 2; r++) begin : g_rank
        logic        rank_clk;
        logic [23:0] held_due;
        logic [3:0]  held_block;
        logic [1:0]  held_field;

        clock_gate u_rank_gate (
            .clk        (clk),
            .enable     ((state == STEP_SCAN) && rank_update && (rank_first != 1'(r))),
            .test_enable(scan_en),
            .gated_clk  (rank_clk)
        );

        always_ff @(posedge rank_clk or negedge rst_n) begin
            if (!rst_n) begin
                held_due <= '0;
                held_block <= '0;
                held_field <= '0;
            end else begin
                held_due <= stage_due;
                held_block <= stage_block;
                held_field <= stage_field;
            end
        end

        assign rank_due[r] = held_due;
        assign rank_block[r] = held_block;
        assign rank_field[r] = held_field;
    end

    assign first_valid = rank_valid[rank_first];
    assign first_block = rank_block[rank_first];
    assign first_field = rank_field[rank_first];
    assign second_valid = rank_valid[!rank_first];
    assign second_block = rank_block[!rank_first];
    assign second_field = rank_field[!rank_first];

    clock_gate u_candidate_gate (
        .clk        (clk),
        .enable     ((state == STEP_SCAN) && candidate_update),
        .test_enable(scan_en),
        .gated_clk  (candidate_clk)
    );

    always_ff @(posedge candidate_clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_due <= '0;
            candidate_block <= '0;
            candidate_slot <= 1'b0;
            candidate_plane <= '0;
            candidate_step <= '0;
            candidate_field <= '0;
            candidate_start_plane <= '0;
            candidate_start_aligned <= 1'b0;
        end else begin
            candidate_due <= stage_due;
            candidate_block <= stage_block;
            candidate_slot <= stage_ready[1];
            candidate_plane <= stage_plane;
            candidate_step <= stage_step;
            candidate_field <= stage_field;
            candidate_start_plane <= stage_start_plane;
            candidate_start_aligned <= stage_start_aligned;
        end
    end

    // Choose a fetch
    always_comb begin
        for (int s = 0; s < 2; s++) begin
            first_in_slot[s] = first_valid && tag_valid[s] && (tag_buffer[s] == display_buffer)
                && (tag_color[s] == first_field) && (tag_block[s] == first_block);
            second_in_slot[s] = second_valid && tag_valid[s] && (tag_buffer[s] == display_buffer)
                && (tag_color[s] == second_field) && (tag_block[s] == second_block);
            slot_free[s] = !first_in_slot[s] && !second_in_slot[s] && !slot_loading[s];
        end
    end

    assign slot_loading[0] = ((outstanding != 2'd0) && !head_slot) || ((outstanding == 2'd2) && !tail_slot);
    assign slot_loading[1] = ((outstanding != 2'd0) && head_slot) || ((outstanding == 2'd2) && tail_slot);
    assign need_first = first_valid && (first_in_slot == 2'b00);
    assign need_second = second_valid && (second_in_slot == 2'b00);
    assign target_block = need_first ? first_block : second_block;
    assign target_field = need_first ? first_field : second_field;

    always_comb begin
        if (slot_free == 2'b11) begin
            victim = tag_valid[0] && !tag_valid[1];
        end else begin
            victim = slot_free[1];
        end
    end

    assign fetch_go = (state == STEP_DECIDE) && !issue && !hold && !fetch_busy
        && (need_first || need_second) && (slot_free != 2'b00);

    // Tag slots and collect fetch_done
    assign done_seen = done_mask | fetch_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= '0;
            tag_buffer <= '0;
            tag_color[0] <= '0;
            tag_color[1] <= '0;
            tag_block[0] <= '0;
            tag_block[1] <= '0;
            slot_ready <= '0;
            fetch_busy <= 1'b0;
            done_mask <= '0;
        end else if (fetch_go) begin
            tag_valid[victim] <= 1'b1;
            tag_buffer[victim] <= display_buffer;
            tag_color[victim] <= target_field;
            tag_block[victim] <= target_block;
            slot_ready[victim] <= 1'b0;
            fetch_busy <= 1'b1;
            done_mask <= '0;
        end else if (fetch_busy) begin
            if (done_seen == 4'b1111) begin
                slot_ready[fetch_slot] <= 1'b1;
                fetch_busy <= 1'b0;
            end
            done_mask <= done_seen;
        end
    end

    // Register fetch request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            fetch_slot <= 1'b0;
            fetch_buffer <= 1'b0;
            fetch_color <= '0;
            fetch_block <= '0;
        end else begin
            fetch_valid <= fetch_go;
            if (fetch_go) begin
                fetch_slot <= victim;
                fetch_buffer <= display_buffer;
                fetch_color <= target_field;
                fetch_block <= target_block;
            end
        end
    end

    // Register load request
    // busy_zero and busy_short are busy_count == 0 and 1 to HOLD_LIMIT, kept one cycle ahead
    // because issue fans out widely.
    assign due_passed = (candidate_due <= next_time);
    assign candidate_match = (candidate_due == time_ahead);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_valid <= 1'b0;
            load_slot <= 1'b0;
            load_plane <= '0;
            load_block <= '0;
            busy_count <= '0;
            busy_zero <= 1'b1;
            busy_short <= 1'b0;
        end else begin
            load_valid <= issue;
            if (issue) begin
                load_slot <= candidate_slot;
                load_plane <= candidate_plane;
                load_block <= candidate_block;
                busy_count <= LOAD_SPACING;
                busy_zero <= 1'b0;
                busy_short <= 1'b0;
            end else if (!busy_zero) begin
                busy_count <= busy_count - 8'd1;
                busy_zero <= (busy_count == 8'd1);
                busy_short <= (busy_count >= 8'd2) && (busy_count <= HOLD_LIMIT + 8'd1);
            end
        end
    end

    assign load_request = load_valid;

    // Queue loads in flight
    assign pop = load_end && (outstanding != 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= '0;
            head_block <= '0;
            head_slot <= 1'b0;
            tail_block <= '0;
            tail_slot <= 1'b0;
        end else if (issue && pop) begin
            if (outstanding == 2'd1) begin
                head_block <= candidate_block;
                head_slot <= candidate_slot;
            end else begin
                head_block <= tail_block;
                head_slot <= tail_slot;
                tail_block <= candidate_block;
                tail_slot <= candidate_slot;
            end
        end else if (issue) begin
            if (outstanding == 2'd0) begin
                head_block <= candidate_block;
                head_slot <= candidate_slot;
            end else begin
                tail_block <= candidate_block;
                tail_slot <= candidate_slot;
            end
            outstanding <= outstanding + 2'd1;
        end else if (pop) begin
            head_block <= tail_block;
            head_slot <= tail_slot;
            outstanding <= outstanding - 2'd1;
        end
    end

    // Pick the lowest ready block
    assign ready = awaiting & load_ended & (reached | hit);
    assign fire_onehot = ready & (~ready + 15'd1);
    assign fire = (ready != '0);

    always_comb begin
        fire_block = '0;
        for (int b = BLOCKS - 1; b >= 0; b--) begin
            if (ready[b]) begin
                fire_block = 4'(b);
            end
        end
    end

    // Update block flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            awaiting <= '0;
            load_ended <= '0;
            reached <= '0;
            late <= '0;
        end else begin
            for (int b = 0; b < BLOCKS; b++) begin
                if (issue && (candidate_block == 4'(b))) begin
                    awaiting[b] <= 1'b1;
                    load_ended[b] <= 1'b0;
                    reached[b] <= due_passed;
                    late[b] <= due_passed;
                end else begin
                    if (pop && (head_block == 4'(b))) begin
                        load_ended[b] <= 1'b1;
                    end
                    if (fire_onehot[b]) begin
                        awaiting[b] <= 1'b0;
                        reached[b] <= 1'b0;
                        late[b] <= 1'b0;
                    end else if (hit[b]) begin
                        reached[b] <= 1'b1;
                        late[b] <= !load_ended[b];
                    end
                end
            end
        end
    end

    // Register block reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_request <= 1'b0;
            reset_block <= '0;
            late_reset <= 1'b0;
            release_now <= 1'b0;
            release_armed <= 1'b0;
            release_field <= '0;
        end else begin
            reset_request <= fire;
            late_reset <= ((fire_onehot & late) != '0);
            release_now <= fire && (fire_block == LAST_BLOCK) && release_armed && (release_field == color);
            if (fire) begin
                reset_block <= fire_block;
            end
            if (issue && (candidate_block == LAST_BLOCK) && (candidate_step == 3'd0)) begin
                release_armed <= 1'b1;
                release_field <= candidate_field;
            end else if (fire && (fire_block == LAST_BLOCK)) begin
                release_armed <= 1'b0;
            end
        end
    end

endmodule
