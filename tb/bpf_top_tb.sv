// Bedstraw-BPF top-level testbench

`timescale 1ns/1ps

module bpf_top_tb;

    localparam int GRADIENT = 0;
    localparam int NOISE = 1;
    localparam int MIXED = 2;
    localparam int RUNS = 3;

    localparam int SHORT_LINE = 1;
    localparam int LONG_LINE = 2;

    localparam int KIND_GRADIENT = 0;
    localparam int KIND_CASE = 1;
    localparam int KIND_RUNS = 2;

    // Clocks
    // Toggle clk from a constant delay at the nominal period, because Verilator schedules a
    // delay held in a variable far more slowly. Other periods take the variable path.
    real  clk_period = 8.333;
    real  clk_half = 4.1665;
    bit   nominal = 1;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        if ($value$plusargs("period_ns=%f", clk_period)) begin
            clk_half = clk_period / 2.0;
            nominal = clk_period == 8.333;
        end
    end

    always #4.1665 begin
        if (nominal)
            clk = ~clk;
    end

    initial begin
        #1;
        if (!nominal)
            forever begin
                #(clk_half);
                clk = ~clk;
            end
    end

    // Start ring_clk at an odd phase of clk
    initial begin
        #14.8;
        forever #20 ring_clk = ~ring_clk;
    end

    // Ports
    logic         rst_n = 1'b0;
    logic         scan_mode = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         vid_valid;
    logic         vid_ready;
    logic [23:0]  vid_data;
    logic         vid_sof;
    logic         vid_eol;
    logic         fm_rd_req_valid;
    logic         fm_rd_req_ready;
    logic [23:0]  fm_rd_req_addr;
    logic         fm_rd_data_valid;
    logic         fm_rd_data_ready;
    logic [127:0] fm_rd_data;
    logic         fm_wr_valid;
    logic         fm_wr_ready;
    logic [23:0]  fm_wr_addr;
    logic [127:0] fm_wr_data;
    logic         dmd_valid;
    logic [159:0] dmd_data;
    logic [9:0]   dmd_row_addr;
    logic [2:0]   dmd_segment;
    logic [3:0]   dmd_block_sel;
    logic         dmd_reset_valid;
    logic [3:0]   dmd_reset_block;
    logic         dmd_load_start;
    logic [1:0]   dmd_color;
    logic         dmd_dark;
    logic         ring_in_valid;
    logic [7:0]   ring_in_data;
    logic         ring_out_valid;
    logic [7:0]   ring_out_data;
    logic [18:0]  scan_out;

    bpf_top dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .vid_valid       (vid_valid),
        .vid_ready       (vid_ready),
        .vid_data        (vid_data),
        .vid_sof         (vid_sof),
        .vid_eol         (vid_eol),
        .fm_rd_req_valid (fm_rd_req_valid),
        .fm_rd_req_ready (fm_rd_req_ready),
        .fm_rd_req_addr  (fm_rd_req_addr),
        .fm_rd_data_valid(fm_rd_data_valid),
        .fm_rd_data_ready(fm_rd_data_ready),
        .fm_rd_data      (fm_rd_data),
        .fm_wr_valid     (fm_wr_valid),
        .fm_wr_ready     (fm_wr_ready),
        .fm_wr_addr      (fm_wr_addr),
        .fm_wr_data      (fm_wr_data),
        .dmd_valid       (dmd_valid),
        .dmd_data        (dmd_data),
        .dmd_row_addr    (dmd_row_addr),
        .dmd_segment     (dmd_segment),
        .dmd_block_sel   (dmd_block_sel),
        .dmd_reset_valid (dmd_reset_valid),
        .dmd_reset_block (dmd_reset_block),
        .dmd_load_start  (dmd_load_start),
        .dmd_color       (dmd_color),
        .dmd_dark        (dmd_dark),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .scan_en         (1'b0),
        .scan_mode       (scan_mode),
        .scan_in         (19'd0),
        .scan_out        (scan_out)
    );

    // Bench models
    frame_memory_model u_memory (
        .clk             (clk),
        .rst_n           (rst_n),
        .fm_rd_req_valid (fm_rd_req_valid),
        .fm_rd_req_ready (fm_rd_req_ready),
        .fm_rd_req_addr  (fm_rd_req_addr),
        .fm_rd_data_valid(fm_rd_data_valid),
        .fm_rd_data_ready(fm_rd_data_ready),
        .fm_rd_data      (fm_rd_data),
        .fm_wr_valid     (fm_wr_valid),
        .fm_wr_ready     (fm_wr_ready),
        .fm_wr_addr      (fm_wr_addr),
        .fm_wr_data      (fm_wr_data)
    );

    video_source u_video (
        .clk      (clk),
        .vid_valid(vid_valid),
        .vid_ready(vid_ready),
        .vid_data (vid_data),
        .vid_sof  (vid_sof),
        .vid_eol  (vid_eol)
    );

    ring_master u_ring (
        .ring_clk      (ring_clk),
        .ring_in_valid (ring_in_valid),
        .ring_in_data  (ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data (ring_out_data)
    );

    frame_cases u_cases (
        .clk        (clk),
        .fm_wr_valid(fm_wr_valid),
        .fm_wr_ready(fm_wr_ready),
        .fm_wr_addr (fm_wr_addr),
        .fm_wr_data (fm_wr_data)
    );

    dmd_monitor u_dmd (
        .clk            (clk),
        .rst_n          (rst_n),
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

    port_checker u_ports (
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .scan_mode       (scan_mode),
        .vid_valid       (vid_valid),
        .vid_ready       (vid_ready),
        .vid_data        (vid_data),
        .vid_sof         (vid_sof),
        .vid_eol         (vid_eol),
        .fm_rd_req_valid (fm_rd_req_valid),
        .fm_rd_req_ready (fm_rd_req_ready),
        .fm_rd_req_addr  (fm_rd_req_addr),
        .fm_rd_data_valid(fm_rd_data_valid),
        .fm_rd_data_ready(fm_rd_data_ready),
        .fm_wr_valid     (fm_wr_valid),
        .fm_wr_ready     (fm_wr_ready),
        .fm_wr_addr      (fm_wr_addr),
        .fm_wr_data      (fm_wr_data),
        .dmd_valid       (dmd_valid),
        .dmd_reset_valid (dmd_reset_valid),
        .dmd_reset_block (dmd_reset_block),
        .dmd_load_start  (dmd_load_start),
        .ring_out_valid  (ring_out_valid)
    );

    // Hold assertions until the first reset reaches the logic
    // The reset synchronizer and stages have no reset, so from a random start state the
    // logic runs unreset for the first four clk edges with rst_n low, and the partitions'
    // own assertions would judge that state. They are enabled before the fifth edge.
    initial begin
        $assertoff;
        repeat (4) @(posedge clk iff !rst_n);
        @(negedge clk);
        $asserton;
    end

    // Run state
    string  test = "workload";
    int     seed = 1;
    longint cycle = 0;
    longint watchdog_limit = 2000000;
    int     errors = 0;

    longint cycle_limit = 0;

    always @(posedge clk) begin
        cycle++;
        if (cycle == watchdog_limit || cycle == cycle_limit) begin
            $display("ERROR watchdog: run %s still going after %0d cycles", test, cycle);
            $display("BENCH FAIL");
            $finish;
        end
    end

    task automatic report(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %0t bench: %s", $time, message);
    endtask

    // Buffer state as seen from the ports
    int  write_buffer = 0;
    int  display_buffer = 0;
    bit  complete [2] = '{0, 0};
    int  buffer_kind [2];
    int  buffer_index [2];
    bit  display_running = 0;
    int  format_errors = 0;

    // The frame being sent and the one before it
    int  frame_kind = KIND_GRADIENT;
    int  frame_index = 0;
    int  frame_slot = -1;
    int  frame_residual = -1;
    bit  frame_whole = 0;
    bit  frame_flawed = 0;
    int  frame_rows = 0;
    bit  frame_open = 0;
    longint frames_started = 0;
    int  open_kind = 0;
    int  open_index = 0;

    task automatic forget_frames();
        write_buffer = 0;
        display_buffer = 0;
        complete[0] = 0;
        complete[1] = 0;
        display_running = 0;
        frame_open = 0;
        frame_whole = 0;
        format_errors = 0;
        u_cases.frame_slot = -1;
        u_cases.write_buffer = 0;
        u_cases.coded_base = 24'h000000;
        u_cases.residual_base = 24'h040000;
        u_dmd.set_schedule(9440, 72000);
    endtask

    // Track each granted vid_sof
    // The input station takes the vid_sof pixel and the one after it before the grant, so the
    // grant is known to have happened once the third pixel of the frame is taken.
    int pixels_of_frame = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            pixels_of_frame = 0;
        end else if (vid_valid && vid_ready) begin
            pixels_of_frame = vid_sof ? 1 : pixels_of_frame + 1;
            if (pixels_of_frame == 3)
                frame_granted();
        end
    end

    task automatic frame_granted();
        int residual;
        if (frame_open) begin
            if (!frame_whole && !frame_flawed)
                format_errors++;
            u_cases.end_frame(frame_rows);
            if (frame_whole) begin
                complete[write_buffer] = 1;
                buffer_kind[write_buffer] = open_kind;
                buffer_index[write_buffer] = open_index;
            end
        end
        residual = complete[write_buffer] ? 1 : 0;
        if (complete[write_buffer]) begin
            display_buffer = write_buffer;
            write_buffer = 1 - write_buffer;
        end
        complete[write_buffer] = 0;
        if (complete[display_buffer]) begin
            display_running = 1;
            u_dmd.start_display(buffer_kind[display_buffer], buffer_index[display_buffer]);
        end

        // Expect the new frame's writes
        if (frame_residual >= 0 && frame_residual != residual) begin
            report($sformatf("frame %0d starts with frame_residual %0d, the case needs %0d",
                             frames_started, residual, frame_residual));
            u_cases.begin_frame(-1, write_buffer);
        end else begin
            u_cases.begin_frame(frame_slot, write_buffer);
        end
        open_kind = frame_kind;
        open_index = frame_index;
        frame_open = 1;
        frame_whole = 0;
        frame_flawed = 0;
        frame_rows = 0;
        frames_started++;
        $display("bench: cycle %0d frame %0d granted, writing buffer %0d, showing %s", cycle,
                 frames_started, write_buffer, display_running ? $sformatf("buffer %0d", display_buffer) : "nothing");
    endtask

    // Send one frame and note what it leaves complete
    //   slot and residual name the case that checks its writes (slot -1 for none)
    task automatic send(input int pattern, input int number, input int slot, input int residual,
                        input int last_row = 539, input int last_column = 959,
                        input int flaw = 0, input int flaw_row = -1, input int stray = 0);
        frame_slot = slot;
        frame_residual = residual;
        frame_kind = pattern == GRADIENT ? KIND_GRADIENT : pattern == RUNS ? KIND_RUNS : KIND_CASE;
        frame_index = pattern == GRADIENT || pattern == RUNS ? number : slot;
        u_video.send_frame(pattern, number, last_row, last_column, flaw, flaw_row, stray);
        frame_rows = u_video.complete_rows;
        frame_whole = u_video.whole;
        frame_flawed = flaw != 0;
        if (flaw != 0 || stray > 0)
            format_errors++;
        $display("bench: cycle %0d frame %0d sent, %0d whole rows%s", cycle, frames_started,
                 frame_rows, frame_whole ? "" : ", format error");
    endtask

    bit sending = 0;

    task automatic send_async(input int pattern, input int number, input int slot, input int residual,
                              input int last_row = 539, input int last_column = 959,
                              input int flaw = 0, input int flaw_row = -1, input int stray = 0);
        sending = 1;
        fork
            begin
                send(pattern, number, slot, residual, last_row, last_column, flaw, flaw_row, stray);
                sending = 0;
            end
        join_none
    endtask

    // Resets
    task automatic reset_clk(input int cycles);
        u_video.stop();
        @(negedge clk);
        rst_n = 1'b0;
        repeat (cycles) @(negedge clk);
        forget_frames();
        rst_n = 1'b1;
    endtask

    task automatic reset_ring(input int cycles);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (cycles) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (3) @(negedge ring_clk);
        u_ring.flush();
    endtask

    task automatic reset_both();
        fork
            reset_clk(8);
            reset_ring(4);
        join
        repeat (8) @(negedge clk);
    endtask

    task automatic wait_cycles(input longint count);
        repeat (count) @(posedge clk);
    endtask

    // Recode every one-run group of a runs frame in frame memory
    // Each new word decodes to the same codes as the old one: seven empty runs before the
    // run, a run split so that the first four lengths add up to 64, or a short last run
    // followed by filled fields past the run count.
    task automatic recode_runs_frame(input int number, input int buffer);
        int recoded;
        recoded = 0;
        for (int color = 0; color < 3; color++)
            for (int row = 0; row < 540; row++)
                for (int group = 0; group < 24; group++) begin
                    int seed;
                    logic [5:0] value;
                    logic [5:0] other;
                    logic [127:0] word;
                    logic [23:0] address;
                    seed = group + row + 7 * color + number;
                    if (seed % 10 != 0)
                        continue;
                    value = 6'(seed % 64);
                    other = ~value;
                    word = '0;
                    case ((row + group) % 3)
                        0: begin
                            word[123:120] = 4'd7;
                            for (int run = 0; run < 7; run++)
                                word[12 * run +: 12] = {other, 6'd0};
                            word[84 +: 12] = {value, 6'd40};
                        end
                        1: begin
                            word[123:120] = 4'd4;
                            word[0 +: 12] = {value, 6'd30};
                            word[12 +: 12] = {value, 6'd34};
                            word[24 +: 12] = {other, 6'd0};
                            word[36 +: 12] = {other, 6'd0};
                            word[48 +: 12] = {other, 6'd5};
                        end
                        default: begin
                            word[123:120] = 4'd1;
                            word[0 +: 12] = {value, 6'd20};
                            word[12 +: 12] = {value, 6'd5};
                            for (int run = 2; run < 10; run++)
                                word[12 * run +: 12] = {other, 6'd3};
                        end
                    endcase
                    address = u_cases.coded_base + 24'(buffer << 17 | color << 15 | row / 36 << 11
                                                       | group / 6 << 9 | 6 * (row % 36) + group % 6);
                    u_memory.write_word(int'(address[19:0]), word);
                    recoded++;
                end
        $display("bench: cycle %0d %0d groups recoded in buffer %0d", cycle, recoded, buffer);
    endtask

    // Resets straight from the port in scan_mode
    // The reset synchronizer and stages pass rst_n through, so every valid and ready output
    // falls with rst_n and the logic leaves reset with it.
    task automatic scan_mode_reset();
        @(negedge clk);
        scan_mode = 1'b1;
        rst_n = 1'b0;
        @(negedge clk);
        if (vid_ready || fm_rd_req_valid || fm_rd_data_ready || fm_wr_valid || dmd_valid
                || dmd_reset_valid || dmd_load_start)
            report("valid or ready output high one cycle after rst_n fell in scan_mode");
        repeat (8) @(negedge clk);
        forget_frames();
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        if (!vid_ready || !fm_rd_data_ready)
            report($sformatf("vid_ready %0d fm_rd_data_ready %0d three cycles after rst_n rose in scan_mode",
                             vid_ready, fm_rd_data_ready));

        // Take a short line while still in scan_mode
        send_async(MIXED, 0, -1, -1, 0, 99);
        wait_cycles(400);
        if (sending) begin
            report("a line offered in scan_mode after rst_n rose was not taken");
            u_video.stop();
        end
        while (sending)
            @(posedge clk);
        scan_mode = 1'b0;
        reset_clk(8);
        $display("bench: cycle %0d reset in scan_mode done", cycle);
    endtask

    // Nothing may leave the ports after a reset until new traffic
    task automatic check_quiet(input int cycles, input string after);
        repeat (cycles) begin
            @(posedge clk);
            if (fm_wr_valid || fm_rd_req_valid || dmd_valid || dmd_reset_valid || dmd_load_start) begin
                report($sformatf("output active %0s with no new traffic", after));
                break;
            end
        end
    endtask

    // Pixels refused inside a line
    // A line after the first of a frame may not lose a cycle while fm_wr_ready is high.
    // The first line waits for the first residual reads.
    bit count_stalls = 0;
    int line_stalls = 0;
    int worst_stalls = 0;

    always @(posedge clk) begin
        if (count_stalls && vid_valid && !vid_ready && fm_wr_ready && u_video.row > 0)
            line_stalls++;
        if (vid_valid && vid_ready && vid_eol) begin
            if (line_stalls > worst_stalls)
                worst_stalls = line_stalls;
            line_stalls = 0;
        end
    end

    // Count refusals as REFUSED_PIXELS does
    // Pixels are numbered from the last vid_sof taken, which is pixel 1. A refusal finds the
    // input holding the two pixels taken last, so the oldest is two before the refused one.
    // The refusal counts while that pixel is pixel 961 to 518,400 of its frame and comes
    // before the frame's pixel in error, and the counter adds it a cycle later.
    localparam longint FIRST_COUNTED = 963;
    localparam longint LAST_COUNTED = 518402;
    localparam longint FRAME_PIXELS = 518400;
    localparam longint NO_ERROR = 64'h7FFF_FFFF_FFFF_FFFF;

    longint clk_count = 0;
    longint taken_total = 0;
    longint taken_at = -1;
    longint sof_total = 0;
    longint taken_in_frame = 0;
    longint error_pixel = NO_ERROR;
    longint previous_taken = 0;
    longint previous_error = NO_ERROR;
    bit     sof_in_error = 0;
    longint refused_number = 0;
    longint refused_oldest = 0;
    longint refused_at = -1;
    longint refused_since = -1;
    longint refused_counted = 0;
    longint counted_since = -1;
    longint counted_at = -1;
    longint refused_first_line = 0;
    longint refused_line_start = 0;
    longint refused_sof_hold = 0;
    longint refused_frame_end = 0;
    longint refused_before_error = 0;
    longint refused_after_end = 0;
    longint refused_unsure = 0;
    longint full_without_pixel = 0;

    // Judge one refusal
    // When the oldest pixel held is the pixel in error, the refusal counts only in the first
    // cycle that it is the oldest. The ports show that cycle only when the pixel after it was
    // taken in the cycle before, and even then the oldest may have been the same pixel, so
    // such a refusal is kept apart as unsure.
    task automatic judge_refusal();
        longint oldest;
        longint frame_error;
        bit     error_sof;
        if (refused_at != clk_count - 1 || refused_number != taken_in_frame + 1)
            refused_since = clk_count;
        refused_number = taken_in_frame + 1;
        refused_oldest = taken_total - 1;
        refused_at = clk_count;

        // Find the oldest pixel in its own frame
        oldest = taken_in_frame - 1;
        frame_error = error_pixel;
        error_sof = taken_in_frame == 2 && sof_in_error;
        if (taken_in_frame == 1) begin
            oldest = previous_taken;
            frame_error = previous_error;
        end else if (error_sof) begin
            oldest = previous_taken + 1;
            frame_error = previous_error;
        end

        if (oldest >= frame_error) begin
            if (oldest == frame_error && taken_at == clk_count - 1)
                refused_unsure++;
            else if (error_sof)
                refused_sof_hold++;
            else
                refused_after_end++;
        end else if (oldest >= FIRST_COUNTED - 2 && oldest <= FRAME_PIXELS) begin
            if (counted_at != clk_count - 1)
                counted_since = clk_count;
            counted_at = clk_count;
            refused_counted++;
            if (oldest + 2 > FRAME_PIXELS)
                refused_frame_end++;
            if (frame_error != NO_ERROR && oldest + 2 >= frame_error)
                refused_before_error++;
        end else if (oldest == 1) begin
            refused_sof_hold++;
        end else if (oldest <= 958) begin
            refused_first_line++;
        end else if (oldest < FIRST_COUNTED - 2) begin
            refused_line_start++;
        end else begin
            refused_after_end++;
        end
    endtask

    // Number a pixel taken and find the pixel in error
    task automatic note_taken();
        taken_total++;
        taken_at = clk_count;
        if (vid_sof) begin
            sof_in_error = taken_in_frame > 0 && taken_in_frame < FRAME_PIXELS && error_pixel == NO_ERROR;
            if (sof_in_error)
                error_pixel = taken_in_frame + 1;
            previous_taken = taken_in_frame;
            previous_error = error_pixel;
            taken_in_frame = 1;
            error_pixel = NO_ERROR;
            sof_total = taken_total;
        end else begin
            taken_in_frame++;
            if (taken_in_frame <= FRAME_PIXELS && error_pixel == NO_ERROR
                    && vid_eol != (taken_in_frame % 960 == 0))
                error_pixel = taken_in_frame;
        end
    endtask

    always @(posedge clk) begin
        clk_count++;
        if (!rst_n) begin
            taken_in_frame = 0;
            error_pixel = NO_ERROR;
            previous_taken = 0;
            previous_error = NO_ERROR;
            sof_in_error = 0;
        end else begin
            if (vid_valid && !vid_ready && taken_in_frame > 0)
                judge_refusal();
            if (!vid_valid && !vid_ready && taken_in_frame + 1 >= FIRST_COUNTED
                    && taken_in_frame + 1 <= LAST_COUNTED)
                full_without_pixel++;
            if (vid_valid && vid_ready)
                note_taken();
        end
    end

    // Stamp every ring_clk edge with the clk count
    longint ring_edges = 0;
    longint edge_clock [256];
    longint packet_edge = 0;
    logic   ring_in_before = 1'b0;

    always @(ring_clk) begin
        ring_edges++;
        edge_clock[ring_edges % 256] = clk_count;
        if (ring_clk) begin
            if (ring_in_valid && !ring_in_before)
                packet_edge = ring_edges;
            ring_in_before = ring_in_valid;
        end
    end

    // Registers
    localparam logic [7:0] ID = 8'h00;
    localparam logic [7:0] STATUS = 8'h01;
    localparam logic [7:0] UNIT_LO = 8'h02;
    localparam logic [7:0] UNIT_HI = 8'h03;
    localparam logic [7:0] TRANSITION_0 = 8'h04;
    localparam logic [7:0] TRANSITION_1 = 8'h05;
    localparam logic [7:0] TRANSITION_2 = 8'h06;
    localparam logic [7:0] CODED_BASE_0 = 8'h08;
    localparam logic [7:0] RESIDUAL_BASE_0 = 8'h0C;
    localparam logic [7:0] FORMAT_ERRORS = 8'h10;
    localparam logic [7:0] LATE_RESETS = 8'h11;
    localparam logic [7:0] REFUSED_PIXELS = 8'h12;

    logic [7:0] register_address [16] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h08,
                                          8'h09, 8'h0A, 8'h0C, 8'h0D, 8'h0E, 8'h10, 8'h11, 8'h07};
    logic [7:0] register_reset [16] = '{8'hB7, 8'h00, 8'hE0, 8'h24, 8'h40, 8'h19, 8'h01, 8'h00,
                                        8'h00, 8'h00, 8'h00, 8'h00, 8'h04, 8'h00, 8'h00, 8'h00};

    task automatic check_reset_values();
        for (int index = 0; index < 15; index++)
            u_ring.read_expect(register_address[index], register_reset[index]);
    endtask

    // Write the schedule bytes out of order, as a careless driver would
    task automatic set_schedule(input int unit, input int transition);
        u_ring.write_ok(TRANSITION_2, 8'(transition >> 16));
        u_ring.write_ok(UNIT_LO, 8'(unit));
        u_ring.write_ok(TRANSITION_0, 8'(transition));
        u_ring.write_ok(UNIT_HI, 8'(unit >> 8));
        u_ring.write_ok(TRANSITION_1, 8'(transition >> 8));
        u_dmd.set_schedule(unit, transition);
        $display("bench: cycle %0d schedule U %0d T %0d written", cycle, unit, transition);
    endtask

    task automatic set_bases(input logic [23:0] coded, input logic [23:0] residual);
        for (int index = 0; index < 3; index++) begin
            u_ring.write_ok(CODED_BASE_0 + 8'(index), coded[8 * index +: 8]);
            u_ring.write_ok(RESIDUAL_BASE_0 + 8'(index), residual[8 * index +: 8]);
        end
        u_cases.coded_base = coded;
        u_cases.residual_base = residual;
    endtask

    task automatic check_status();
        logic [7:0] expected;
        expected = {3'b0, display_running, 1'(display_buffer), 1'(write_buffer), complete[1], complete[0]};
        u_ring.read_expect(STATUS, expected);
    endtask

    task automatic check_counters();
        u_ring.read_expect(FORMAT_ERRORS, 8'(format_errors > 255 ? 255 : format_errors));
        u_ring.read_expect(LATE_RESETS, 8'(u_dmd.late_resets > 255 ? 255 : u_dmd.late_resets));
    endtask

    // Wait for the display to reach a time of its newest display frame
    task automatic wait_display(input int frames, input longint offset);
        while (u_dmd.frames_shown < frames || u_dmd.record_start[(u_dmd.record_count - 1) % 4] < 0
               || cycle < u_dmd.record_start[(u_dmd.record_count - 1) % 4] + offset)
            @(posedge clk);
    endtask

    // Schedule against the reference files
    task automatic check_schedule_file(input int unit, input int transition);
        logic [43:0] lines [0:217];
        string path;
        path = $sformatf("tests/cases/schedule_u%0d_t%0d.hex", unit, transition);
        for (int line = 0; line < 218; line++)
            lines[line] = 'x;
        $readmemh(path, lines);
        if ($isunknown(lines[0]) || int'(lines[0]) != unit) begin
            report({"cannot read ", path});
            return;
        end
        u_dmd.fill_schedule(3, unit, transition);
        for (int entry = 0; entry < 105; entry++) begin
            logic [43:0] line;
            int block;
            int reset;
            block = entry / 7;
            reset = entry % 7;
            line = lines[8 + entry];
            if (line[39:36] != 0 && (reset >= u_dmd.resets_of[3][block]
                    || int'(line[31:0]) != u_dmd.due[3][block][reset]
                    || int'(line[35:32]) != u_dmd.plane[3][block][reset]))
                report($sformatf("%s: block %0d reset %0d differs", path, block, reset));
            if (line[39:36] == 0 && reset < u_dmd.resets_of[3][block])
                report($sformatf("%s: block %0d has no reset %0d", path, block, reset));
        end
    endtask

    int schedule_files [2][2] = '{'{64, 4000}, '{9440, 72000}};

    // Close the run
    task automatic finish();
        int total;
        total = errors + u_memory.errors + u_ring.errors + u_cases.errors + u_dmd.errors + u_ports.errors;
        $display("bench: %0d cycles, %0d reads, %0d writes (%0d checked), %0d loads, %0d block resets, %0d late",
                 cycle, u_memory.reads, u_memory.writes, u_cases.checked_writes, u_dmd.loads,
                 u_dmd.resets, u_dmd.late_resets);
        $display("bench: %0d reads dropped by resets, at most %0d reads in flight", u_memory.dropped_reads,
                 u_memory.outstanding_peak);
        if (u_dmd.overdue() > 20000)
            report($sformatf("a block reset is %0d cycles overdue", u_dmd.overdue()));
        $display("FIGURE cycles %0d", cycle);
        $display("bench: errors: bench %0d, memory %0d, ring %0d, writes %0d, dmd %0d, ports %0d",
                 errors, u_memory.errors, u_ring.errors, u_cases.errors, u_dmd.errors, u_ports.errors);
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("bench: %0d errors", total);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // Schedules of the runs
    int workload_transition = 80000;
    int display_unit = 2600;
    int display_transition = 18000;
    int second_unit = 1000;
    int second_transition = 10000;

    // Run: sustained workload
    task automatic run_workload();
        logic [7:0] refused;
        logic [7:0] status;
        watchdog_limit = 800000;
        reset_both();
        check_reset_values();
        set_schedule(9440, workload_transition);
        u_cases.load(0, "noise_f0_r0", 0);
        u_cases.load(1, "noise_f1_r1", 0);

        // Worst-case traffic at the largest controller latency
        u_memory.latency_min = 36;
        u_memory.latency_max = 40;
        count_stalls = 1;
        fork
            begin
                send(NOISE, 0, 0, 0);
                send(NOISE, 1, 1, 1);
            end
        join_none

        // Cover the dark interval and the closest loads after it
        wait_display(1, workload_transition + 12000);
        check_status();
        check_counters();
        u_ring.read_register(REFUSED_PIXELS, refused, status);
        if (status != 8'h01 || refused != 8'h00)
            report($sformatf("REFUSED_PIXELS read %0d status %02h with fm_wr_ready always high", refused, status));
        if (u_dmd.late_resets != 0)
            report($sformatf("%0d late block resets under the stated latency", u_dmd.late_resets));
        if (u_dmd.resets < 15)
            report($sformatf("only %0d block resets seen", u_dmd.resets));
        if (u_dmd.plane_cycles() == 0)
            report("no back-to-back loads to measure");
        if (worst_stalls > 0)
            report($sformatf("vid_ready low in %0d cycles of a line with fm_wr_ready high", worst_stalls));
        $display("FIGURE line_stalls %0d", worst_stalls);
        $display("FIGURE plane_cycles %0d", u_dmd.plane_cycles());
        $display("FIGURE load_latency %0d", u_dmd.latency_peak);
        $display("FIGURE load_spacing %0d", u_dmd.start_spacing);
        $display("FIGURE refused_pixels %0d", refused);
    endtask

    // Pace refills so that block resets run late
    // The controller answers slowly until a reset is 12,000 cycles overdue, and at once in the
    // last 15,000 cycles of a field, so that every late reset still falls inside its field.
    bit pace_late = 0;
    int pace_stall = 50;

    always @(posedge clk) begin
        if (pace_late) begin
            if (u_dmd.overdue() < 12000 && u_dmd.field_left() > 15000) begin
                u_memory.latency_min = 40;
                u_memory.latency_max = 40;
                u_memory.read_stall_percent = pace_stall;
            end else begin
                u_memory.latency_min = 1;
                u_memory.latency_max = 1;
                u_memory.read_stall_percent = 0;
            end
        end
    end

    // Run: frames, fields and errors
    task automatic run_display();
        longint boundary;
        watchdog_limit = 2000000;
        reset_both();
        set_schedule(display_unit, display_transition);
        set_bases(24'h011230, 24'h064560);
        u_cases.load(0, "mixed_f0_r0", 1);
        u_cases.load(1, "mixed_f1_r0", 0);
        u_cases.load(2, "runs_f0_r0", 0);

        // Truncated frame under back-pressure on every port
        u_video.stall_percent = 10;
        u_memory.write_stall_percent = 60;
        u_memory.read_stall_percent = 30;
        u_memory.data_gap_percent = 30;
        send(MIXED, 0, 0, 0, 20, 600);

        // Next frame starts with partition 0 held back by writes
        u_memory.write_stall_percent = 90;
        send_async(MIXED, 1, 1, 0, 539, 959, SHORT_LINE, 12);
        wait_cycles(3000);
        u_memory.write_stall_percent = 40;
        while (sending)
            @(posedge clk);

        // Line errors before anything is complete
        send(GRADIENT, 4, -1, 0, 539, 959, LONG_LINE, 0);
        check_counters();
        check_status();

        // First complete frame, then a stray pixel
        u_video.stall_percent = 1;
        u_memory.write_stall_percent = 10;
        u_memory.read_stall_percent = 5;
        u_memory.data_gap_percent = 5;
        u_memory.latency_min = 1;
        u_memory.latency_max = 6;
        send(RUNS, 0, 2, 0, 539, 959, 0, -1, 1);
        recode_runs_frame(0, write_buffer);

        // Second frame while the first is shown, each back to back with the last
        u_video.stall_percent = 0;
        u_memory.write_stall_percent = 5;
        send_async(RUNS, 1, -1, 1);
        pace_late = 1;
        wait_display(1, display_transition + 10000);
        check_status();
        check_counters();

        // Reset the ring node alone in mid-traffic
        reset_ring(4);
        u_ring.read_expect(UNIT_LO, 8'(display_unit));
        u_ring.read_expect(TRANSITION_1, 8'(display_transition >> 8));

        // Rewrite the schedule in the middle of a field
        set_schedule(second_unit, second_transition);
        while (sending)
            @(posedge clk);

        // Third frame, cut short just before the display frame ends
        send_async(RUNS, 2, -1, 1);
        wait_display(2, second_transition + 4000);
        if (u_dmd.record_index[1] != 1)
            report("second display frame does not show the second video frame");
        boundary = u_dmd.record_start[1] + u_dmd.record_length[1];
        u_video.stop_cycle = boundary - 6000;
        while (sending)
            @(posedge clk);

        // A vid_sof that does not swap, then a stopped source
        send_async(RUNS, 3, -1, 0, 2, 959);
        while (u_dmd.record_count < 3)
            @(posedge clk);
        while (sending)
            @(posedge clk);

        // Keep refills late until LATE_RESETS saturates
        // The source has stopped, so the controller may refuse most reads without holding up
        // pixels. The run goes past 255 late resets, where the counter must stay at 0xFF.
        pace_stall = 90;
        repeat (400000) begin
            if (u_dmd.late_resets >= 260)
                break;
            @(posedge clk);
        end
        pace_late = 0;
        u_memory.latency_min = 1;
        u_memory.latency_max = 6;
        u_memory.read_stall_percent = 5;
        $display("bench: cycle %0d %0d late block resets", cycle, u_dmd.late_resets);
        if (u_dmd.late_resets < 256)
            report($sformatf("only %0d late block resets, LATE_RESETS cannot saturate", u_dmd.late_resets));
        if (u_dmd.record_index[2] != 1)
            report("display frame after a vid_sof that does not swap changed its frame");
        check_status();
        check_counters();

        $display("bench: least spacing between load requests %0d cycles", u_dmd.start_spacing);

        // Reset clk alone in a load with refills in flight
        while (u_memory.queue_count == 0 || !dmd_valid)
            @(posedge clk);
        reset_clk_checked(200);
        first_access_after_reset();

        // Both resets together at their minimum length
        send_async(MIXED, 0, 0, 0, 4, 959);
        wait_cycles(1500);
        fork
            reset_clk(8);
            reset_ring(4);
        join
        while (sending)
            @(posedge clk);
        first_access_after_reset();
    endtask

    // Run: register ring and resets at their minimum length
    task automatic run_ring();
        logic [7:0] data;
        logic [7:0] status;
        logic [31:0] packet;
        bit timeout;
        watchdog_limit = 500000;
        reset_both();
        check_reset_values();

        // Register map
        for (int index = 2; index < 13; index++) begin
            u_ring.write_ok(register_address[index], 8'h5A ^ 8'(index));
            u_ring.read_expect(register_address[index],
                               register_address[index] == TRANSITION_2 ? 8'h0A ^ 8'(index) : 8'h5A ^ 8'(index));
        end
        foreach (unmapped[index]) begin
            u_ring.access(1'b1, unmapped[index], 8'h33, data, status, timeout);
            if (timeout || status != 8'h05 || data != 8'h00)
                report($sformatf("write to %02h gave %02h status %02h", unmapped[index], data, status));
            u_ring.access(1'b0, unmapped[index], 8'h00, data, status, timeout);
            if (timeout || status != 8'h05 || data != 8'h00)
                report($sformatf("read of %02h gave %02h status %02h", unmapped[index], data, status));
        end
        u_ring.read_expect(ID, 8'hB7);
        u_ring.read_expect(STATUS, 8'h00);
        for (int index = 2; index < 13; index++)
            u_ring.write_ok(register_address[index], register_reset[index]);

        // Counter cleared by a write
        u_cases.load(0, "mixed_f0_r0", 1);
        send(MIXED, 0, 0, 0, 0, 959, LONG_LINE, 0);
        wait_cycles(200);
        u_ring.read_expect(FORMAT_ERRORS, 8'h01);
        u_ring.write_ok(FORMAT_ERRORS, 8'h77);
        u_ring.read_expect(FORMAT_ERRORS, 8'h00);
        format_errors = 0;

        // Forwarding of other nodes' packets
        u_ring.send({8'h82, 8'h10, 8'h00, 8'h00}, 0);
        u_ring.receive(packet, timeout);
        if (timeout || packet != {8'h81, 8'h10, 8'h00, 8'h00})
            report($sformatf("request for hop 2 forwarded as %08h", packet));
        u_ring.send({8'h45, 8'h03, 8'h9C, 8'h01}, 2);
        u_ring.receive(packet, timeout);
        if (timeout || packet != {8'h45, 8'h03, 8'h9C, 8'h01})
            report($sformatf("reply forwarded as %08h", packet));

        // ring_rst_n in each cycle of a write and of a read
        for (int write = 1; write >= 0; write--)
            for (int offset = 0; offset < ring_sweep; offset++)
                ring_reset_step(write, offset);
        $display("bench: cycle %0d ring reset sweep done", cycle);

        // rst_n in each cycle of a write and of a read
        for (int write = 1; write >= 0; write--)
            for (int offset = write; offset < clk_sweep; offset += 2)
                clk_reset_step(write, offset, 0);
        $display("bench: cycle %0d clk reset sweep done", cycle);

        // Both together
        for (int offset = 0; offset < clk_sweep; offset += 6)
            clk_reset_step(offset % 12 == 0, offset, 1);
        $display("bench: cycle %0d sweep of both resets done", cycle);

        // Minimum-length resets from a random state
        for (int trial = 0; trial < random_starts; trial++) begin
            u_video.stall_percent = $urandom_range(20, 0);
            u_memory.write_stall_percent = $urandom_range(60, 0);
            u_memory.read_stall_percent = $urandom_range(60, 0);
            repeat (4) u_ring.write_register(8'($urandom_range(6, 2)), 8'($urandom), status);
            send_async(MIXED, trial, -1, -1, $urandom_range(12, 1), $urandom_range(959, 0));
            wait_cycles($urandom_range(9000, 1000));
            fork
                reset_clk(8);
                begin
                    repeat ($urandom_range(3, 0)) @(negedge ring_clk);
                    reset_ring(4);
                end
            join
            while (sending)
                @(posedge clk);
            u_video.stall_percent = 0;
            u_memory.write_stall_percent = 0;
            u_memory.read_stall_percent = 0;
            first_access_after_reset();
            $display("bench: cycle %0d reset from a random state %0d done", cycle, trial);
        end

        // rst_n around the grant of a frame
        for (int offset = 0; offset < 8; offset++) begin
            longint taken;
            taken = u_video.sof_accepted;
            send_async(MIXED, offset, -1, -1, 1, 959);
            while (u_video.sof_accepted == taken)
                @(posedge clk);
            repeat (offset) @(posedge clk);
            reset_clk(8);
            while (sending)
                @(posedge clk);
            check_quiet(200, "after a reset at the grant");
        end
        $display("bench: cycle %0d resets around the grant done", cycle);

        scan_mode_reset();
        check_quiet(200, "after a reset in scan_mode");
    endtask

    int ring_sweep = 30;
    int clk_sweep = 120;
    int random_starts = 3;

    logic [7:0] unmapped [6] = '{8'h07, 8'h0B, 8'h0F, 8'h13, 8'h80, 8'hFF};

    // Reply and registers after ring_rst_n during one access
    task automatic ring_reset_step(input int write, input int offset);
        logic [7:0] previous;
        logic [7:0] result;
        logic [7:0] status;
        logic [31:0] request;
        bit replied;
        previous = 8'h5A ^ 8'(offset);
        u_ring.write_ok(UNIT_LO, previous);
        u_ring.write_ok(UNIT_HI, 8'h3C);
        request = {1'b1, 1'(write), 6'b0, UNIT_LO, write != 0 ? 8'hC3 : 8'h00, 8'h00};
        fork
            u_ring.send(request, 0);
            begin
                repeat (offset) @(negedge ring_clk);
                ring_rst_n = 1'b0;
                repeat (4) @(negedge ring_clk);
                ring_rst_n = 1'b1;
            end
        join
        repeat (40) @(negedge ring_clk);
        replied = 0;
        while (u_ring.packets.size() > 0) begin
            logic [31:0] reply;
            reply = u_ring.packets.pop_front();
            if (reply != {1'b0, request[30:16], write != 0 ? 8'hC3 : previous, 8'h01})
                report($sformatf("ring reset at %0d: reply %08h to %08h", offset, reply, request));
            replied = 1;
        end
        u_ring.flush();
        u_ring.read_register(UNIT_LO, result, status);
        if (write != 0 && result != previous && result != 8'hC3)
            report($sformatf("ring reset at %0d of a write left %02h", offset, result));
        if ((write == 0 || replied) && result != (write != 0 ? 8'hC3 : previous))
            report($sformatf("ring reset at %0d: %02h after a %s that replied", offset, result,
                             write != 0 ? "write" : "read"));
        u_ring.read_expect(UNIT_HI, 8'h3C);
        u_ring.read_expect(ID, 8'hB7);
    endtask

    // Reply and registers after rst_n, alone or with ring_rst_n, during one access
    task automatic clk_reset_step(input int write, input int offset, input bit both);
        logic [7:0] previous;
        logic [7:0] result;
        logic [7:0] data;
        logic [7:0] status;
        bit timeout;
        previous = 8'h5A ^ 8'(offset);
        u_ring.write_ok(UNIT_LO, previous);
        timeout = 0;
        fork
            begin
                if (both) begin
                    u_ring.send({1'b1, 1'(write), 6'b0, UNIT_LO, write != 0 ? 8'hC3 : 8'h00, 8'h00}, 0);
                    repeat (40) @(negedge ring_clk);
                end else begin
                    u_ring.access(1'(write), UNIT_LO, 8'hC3, data, status, timeout);
                end
            end
            begin
                repeat (offset) @(negedge clk);
                if (both)
                    fork
                        reset_clk(8);
                        reset_ring(4);
                    join
                else
                    reset_clk(8);
            end
        join
        if (both) begin
            u_ring.flush();
        end else if (timeout) begin
            report($sformatf("no reply to an access with rst_n at %0d", offset));
        end else if (status == 8'h03) begin
            if (data != 8'h00)
                report($sformatf("rst_n at %0d: error reply with data %02h", offset, data));
        end else if (status == 8'h01) begin
            if (write != 0 && data != 8'hC3 || write == 0 && data != previous && data != 8'hE0)
                report($sformatf("rst_n at %0d: reply data %02h", offset, data));
        end else begin
            report($sformatf("rst_n at %0d: reply status %02h", offset, status));
        end

        // Wait for the clk domain to be seen ready again
        repeat (12) @(negedge ring_clk);
        u_ring.read_register(UNIT_LO, result, status);
        if (status != 8'h01 || result != 8'hE0 && !(write != 0 && result == 8'hC3))
            report($sformatf("rst_n at %0d of a %s left %02h status %02h", offset,
                             write != 0 ? "write" : "read", result, status));
        u_ring.read_expect(UNIT_HI, 8'h24);
        u_ring.read_expect(ID, 8'hB7);
    endtask

    // Reset clk while a ring read runs, then check the node answers
    task automatic reset_clk_checked(input int cycles);
        logic [7:0] data;
        logic [7:0] status;
        bit timeout;
        fork
            reset_clk(cycles);
            begin
                repeat (12) @(posedge clk);
                u_ring.access(1'b0, ID, 8'h00, data, status, timeout);
                if (timeout || status != 8'h03 || data != 8'h00)
                    report($sformatf("read during clk reset gave %02h status %02h", data, status));
            end
        join
    endtask

    function automatic string access_kind(input bit write);
        if (write)
            return "write to";
        return "read of";
    endfunction

    // Expect one reply
    task automatic expect_reply(input bit write, input logic [7:0] address, input logic [7:0] value,
                                input logic [7:0] expected_data, input logic [7:0] expected_status,
                                input string label);
        logic [7:0] data;
        logic [7:0] status;
        bit timeout;
        u_ring.access(write, address, value, data, status, timeout);
        if (timeout || status != expected_status || data != expected_data)
            report($sformatf("%s %s %02h: reply %02h status %02h, expected %02h status %02h", label,
                             access_kind(write), address, data, status, expected_data,
                             expected_status));
    endtask

    // Track the value that REFUSED_PIXELS must hold
    longint refused_base = 0;
    longint unsure_base = 0;
    bit     refused_full = 0;

    // Restart the expected count from a clear or a reset
    function automatic void count_from_zero();
        refused_base = refused_counted;
        unsure_base = refused_unsure;
        refused_full = 0;
    endfunction

    // Give the lowest value, or the highest with every unsure refusal counted
    function automatic int refused_expected(input bit with_unsure = 0);
        longint count;
        count = refused_counted - refused_base;
        if (with_unsure)
            count += refused_unsure - unsure_base;
        if (refused_full || count >= 255)
            return 255;
        return int'(count);
    endfunction

    // Wait until the posedge updates of a clk or ring_clk edge have all been made
    task automatic settle_clk();
        @(posedge clk);
        #1;
    endtask

    task automatic settle_ring();
        @(posedge ring_clk);
        #1;
    endtask

    // Read REFUSED_PIXELS while no counted refusal can change it
    task automatic expect_refused(input string label);
        logic [7:0] data;
        logic [7:0] status;
        bit timeout;
        longint counted_before;
        int expected;
        int highest;
        string range;
        counted_before = refused_counted + refused_unsure;
        expected = refused_expected();
        highest = refused_expected(1);
        range = highest == expected ? $sformatf("%0d", expected) : $sformatf("%0d to %0d", expected, highest);
        u_ring.access(1'b0, REFUSED_PIXELS, 8'h00, data, status, timeout);
        if (refused_counted + refused_unsure != counted_before)
            report($sformatf("REFUSED_PIXELS %s: a counted refusal came during the read", label));
        else if (timeout || status != 8'h01 || data < 8'(expected) || data > 8'(highest))
            report($sformatf("REFUSED_PIXELS %s: read %0d status %02h, expected %s", label, data,
                             status, range));
        $display("bench: cycle %0d REFUSED_PIXELS %s: %0d, expected %s", cycle, label, data, range);
    endtask

    // Clear REFUSED_PIXELS while no counted refusal can change it
    task automatic clear_refused(input logic [7:0] value);
        logic [7:0] data;
        logic [7:0] status;
        bit timeout;
        longint counted_before;
        counted_before = refused_counted + refused_unsure;
        u_ring.access(1'b1, REFUSED_PIXELS, value, data, status, timeout);
        if (refused_counted + refused_unsure != counted_before)
            report("REFUSED_PIXELS: a counted refusal came during a clearing write");
        else if (timeout || status != 8'h01 || data != value)
            report($sformatf("clearing write of %02h to REFUSED_PIXELS: reply %02h status %02h", value,
                             data, status));
        count_from_zero();
        $display("bench: cycle %0d REFUSED_PIXELS cleared by a write of %02h", cycle, value);
    endtask

    // Clear REFUSED_PIXELS in a cycle that counts
    // The clk cycle of a ring access is not seen at the ports. A read therefore follows the
    // write at the same order of ring_clk and clk edges, reaches the clk side as many cycles
    // after its first byte, and must return the clk cycles between the two first bytes.
    localparam int PHASE_EDGES = 30;

    // With at_full set, the count must read 0xFF just before each clear. Refusals then run
    // unbroken from that read, so the clear meets 0xFF, and must still keep the 1.
    task automatic clear_while_refusing(input bit at_full, output longint write_clock);
        logic [7:0] data;
        logic [7:0] status;
        bit timeout;
        longint full_clock;
        longint write_edge;
        longint read_edge;
        longint read_clock;
        longint write_order [PHASE_EDGES];
        bit same_order;
        string count_before;
        count_before = at_full ? " at 0xFF" : "";
        for (int attempt = 0; attempt < 4; attempt++) begin
            // Read until the count is full
            full_clock = clk_count;
            if (at_full) begin
                do
                    u_ring.access(1'b0, REFUSED_PIXELS, 8'h00, data, status, timeout);
                while (!timeout && status == 8'h01 && data != 8'hFF && clk_count - full_clock < 2000);
                if (timeout || status != 8'h01 || data != 8'hFF)
                    report($sformatf("REFUSED_PIXELS read %0d status %02h before a clear at 0xFF", data, status));
                $display("bench: cycle %0d REFUSED_PIXELS at 0xFF under refusals", cycle);
            end

            repeat (10) settle_ring();
            u_ring.access(1'b1, REFUSED_PIXELS, 8'hC6, data, status, timeout);
            write_edge = packet_edge;
            write_clock = edge_clock[write_edge % 256];
            if (timeout || status != 8'h01 || data != 8'hC6)
                report($sformatf("clearing write of C6 to REFUSED_PIXELS under refusals: reply %02h status %02h",
                                 data, status));
            for (int index = 0; index < PHASE_EDGES; index++)
                write_order[index] = edge_clock[(write_edge - 4 + index) % 256] - write_clock;

            // Read from the same edge order
            while (ring_edges < write_edge + 48)
                settle_ring();
            u_ring.access(1'b0, REFUSED_PIXELS, 8'h00, data, status, timeout);
            read_edge = packet_edge;
            read_clock = edge_clock[read_edge % 256];
            same_order = read_edge == write_edge + 50;
            for (int index = 0; index < PHASE_EDGES; index++)
                if (edge_clock[(read_edge - 4 + index) % 256] - read_clock != write_order[index])
                    same_order = 0;
            if (!same_order) begin
                $display("bench: cycle %0d clocks drifted between the clear and the read, repeated", cycle);
                continue;
            end
            if (counted_since > (at_full ? full_clock : write_clock) || counted_at != clk_count)
                report($sformatf("refusals did not last over the clearing write%s and the read", count_before));
            if (timeout || status != 8'h01 || data != 8'(read_clock - write_clock))
                report($sformatf("REFUSED_PIXELS read %0d status %02h %0d cycles after a clear%s under refusals",
                                 data, status, read_clock - write_clock, count_before));
            $display("bench: cycle %0d REFUSED_PIXELS %0d cycles after a clear%s under refusals: %0d", cycle,
                     read_clock - write_clock, count_before, data);
            return;
        end
        report("no clearing write and read of REFUSED_PIXELS at the same edge order");
    endtask

    // Wait for the source to reach a pixel of a frame
    task automatic wait_pixel(input longint frame, input int row, input int column);
        while (u_video.sof_accepted < frame
               || u_video.sof_accepted == frame && (u_video.row < row || u_video.row == row && u_video.column < column))
            @(posedge clk);
    endtask

    task automatic hold_writes(input int cycles);
        u_memory.write_stall_percent = 100;
        wait_cycles(cycles);
        u_memory.write_stall_percent = 0;
    endtask

    // Hold writes until a pixel of a given number or later is refused
    // While an earlier pixel waits, one write at a time is let through, so that the input
    // stops as late as it can. The hold also ends once the source has passed that pixel.
    task automatic hold_writes_until(input longint frame, input longint number);
        u_memory.write_stall_percent = 100;
        forever begin
            settle_clk();
            if (refused_at == clk_count && refused_number >= number || taken_in_frame >= number
                    || u_video.sof_accepted > frame)
                break;
            if (refused_at == clk_count && clk_count - refused_since >= 16) begin
                u_memory.write_stall_percent = 0;
                settle_clk();
                u_memory.write_stall_percent = 100;
            end
        end
        $display("bench: cycle %0d writes held, last refused pixel %0d", cycle, refused_number);
    endtask

    // Hold writes until a given pixel or a later one is the oldest that the input holds
    // Pixels are counted here from the start of the run, across frames. Writes are let through
    // one at a time as above.
    task automatic hold_writes_until_oldest(input longint pixel);
        u_memory.write_stall_percent = 100;
        forever begin
            settle_clk();
            if (refused_at == clk_count && refused_oldest >= pixel || taken_total >= pixel + 2)
                break;
            if (refused_at == clk_count && clk_count - refused_since >= 16) begin
                u_memory.write_stall_percent = 0;
                settle_clk();
                u_memory.write_stall_percent = 100;
            end
        end
        $display("bench: cycle %0d writes held, oldest pixel held %0d past the one sought", cycle,
                 refused_oldest - pixel);
    endtask

    // Hold writes and pause the source whenever the input fills
    // The source stops for 20 cycles right after the pixel that fills the input, so that
    // vid_ready is low with no pixel offered, which does not count.
    task automatic hold_writes_with_gaps(input int steps);
        bit ready_before;
        u_memory.write_stall_percent = 100;
        repeat (steps) begin
            ready_before = vid_ready;
            settle_clk();
            while (!ready_before || vid_ready) begin
                if (refused_at == clk_count && clk_count - refused_since >= 16) begin
                    u_memory.write_stall_percent = 0;
                    settle_clk();
                    u_memory.write_stall_percent = 100;
                end
                ready_before = vid_ready;
                settle_clk();
            end
            u_video.stall_percent = 100;
            repeat (20)
                settle_clk();
            u_video.stall_percent = 0;
        end
        u_memory.write_stall_percent = 0;
    endtask

    // Wait until no counted refusal has come for 1,000 cycles
    // After a hold the partitions refuse a few more pixels with fm_wr_ready high, one
    // partition after the other.
    task automatic wait_settled();
        longint start;
        start = clk_count;
        do
            settle_clk();
        while (clk_count - start < 1000 || clk_count - counted_at < 1000);
    endtask

    // Addresses one bit away from REFUSED_PIXELS, and LATE_RESETS
    logic [7:0] neighbour_address [9] = '{8'h13, 8'h10, 8'h16, 8'h1A, 8'h02, 8'h32, 8'h52, 8'h92, 8'h11};
    logic [7:0] neighbour_value [9] = '{8'h00, 8'h00, 8'h00, 8'h00, 8'hE0, 8'h00, 8'h00, 8'h00, 8'h00};
    bit         neighbour_mapped [9] = '{0, 1, 0, 0, 1, 0, 0, 0, 1};

    // Access the neighbours and 0x07, none of which may touch the count
    task automatic check_neighbours();
        foreach (neighbour_address[index]) begin
            if (neighbour_mapped[index]) begin
                expect_reply(1'b1, neighbour_address[index], neighbour_value[index], neighbour_value[index],
                             8'h01, "register");
                expect_reply(1'b0, neighbour_address[index], 8'h00, neighbour_value[index], 8'h01, "register");
            end else begin
                expect_reply(1'b1, neighbour_address[index], 8'h5A, 8'h00, 8'h05, "unmapped");
                expect_reply(1'b0, neighbour_address[index], 8'h00, 8'h00, 8'h05, "unmapped");
            end
        end
        expect_reply(1'b1, 8'h07, 8'h5A, 8'h00, 8'h05, "unmapped");
        expect_reply(1'b0, 8'h07, 8'h00, 8'h00, 8'h05, "unmapped");
    endtask

    // Reset the ring node alone and access REFUSED_PIXELS in its first cycle out of reset
    // The node leaves reset at the second ring_clk edge after it samples ring_rst_n high, so
    // the first byte is driven at the second negedge after the release.
    task automatic ring_reset_access(input bit write, input logic [7:0] value, input logic [7:0] expected);
        logic [7:0] data;
        logic [7:0] status;
        bit timeout;
        longint release_edge;
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        #1;
        release_edge = ring_edges;
        u_ring.flush();
        @(negedge ring_clk);
        u_ring.access(write, REFUSED_PIXELS, value, data, status, timeout);
        if (packet_edge != release_edge + 5)
            report($sformatf("first byte %0d ring_clk edges after ring_rst_n rose", packet_edge - release_edge));
        if (timeout || status != 8'h01 || data != expected)
            report($sformatf("%s REFUSED_PIXELS in the first cycle after ring_rst_n: reply %02h status %02h, expected %02h",
                             access_kind(write), data, status, expected));
        $display("bench: cycle %0d %s REFUSED_PIXELS in the first cycle after ring_rst_n", cycle,
                 access_kind(write));
    endtask

    // Assert rst_n alone at an offset into an access of REFUSED_PIXELS
    // The reply is either a normal one or the reset status with byte 2 at 0, and status [2]
    // stays clear. The access may complete in the first cycle after the reset.
    task automatic refused_reset_step(input bit write, input int offset);
        logic [7:0] data;
        logic [7:0] status;
        bit timeout;
        fork
            u_ring.access(write, REFUSED_PIXELS, 8'h96, data, status, timeout);
            begin
                repeat (offset) @(negedge clk);
                reset_clk(8);
            end
        join
        count_from_zero();
        if (timeout || !(status == 8'h03 && data == 8'h00 || status == 8'h01 && data == (write ? 8'h96 : 8'h00)))
            report($sformatf("rst_n %0d cycles into a %s REFUSED_PIXELS: reply %02h status %02h", offset,
                             access_kind(write), data, status));
        repeat (12) @(negedge ring_clk);
        u_ring.read_expect(REFUSED_PIXELS, 8'h00);
    endtask

    // Run: refused-pixel counter
    task automatic run_refused();
        longint first_frame;
        longint error_frame;
        longint before_error;
        longint sof_hold;
        longint unsure;
        longint after_end;
        longint clear_clock;
        logic [7:0] data;
        logic [7:0] status;
        bit timeout;
        watchdog_limit = 700000;
        reset_both();
        check_reset_values();
        expect_reply(1'b0, REFUSED_PIXELS, 8'h00, 8'h00, 8'h01, "reset value");
        u_cases.load(0, "mixed_f0_r0", 1);
        u_memory.latency_min = 8;
        u_memory.latency_max = 8;
        first_frame = u_video.sof_accepted + 1;

        // Send one whole frame and the first rows of the next, back to back
        sending = 1;
        fork
            begin
                send(MIXED, 0, 0, 0);
                send(MIXED, 1, -1, -1, 2, 959);
                sending = 0;
            end
        join_none

        // Hold writes in row 0, where refusals do not count
        wait_pixel(first_frame, 0, 200);
        hold_writes(300);
        expect_refused("after a hold in row 0");

        // Hold writes over the end of row 0
        wait_pixel(first_frame, 0, 600);
        hold_writes_until(first_frame, 961);
        wait_cycles(100);
        u_memory.write_stall_percent = 0;
        wait_settled();
        expect_refused("after a hold over the end of row 0");

        // Hold writes in row 3
        wait_pixel(first_frame, 3, 300);
        hold_writes(300);
        wait_settled();
        expect_refused("after a hold in row 3");

        // Check the addresses one bit away and the other counters
        check_neighbours();
        expect_refused("after accesses to the neighbouring addresses");

        // Clear with no refusal in its cycle
        clear_refused(8'h5C);
        expect_refused("after a clear");

        // Hold writes while the source pauses
        wait_pixel(first_frame, 8, 100);
        hold_writes_with_gaps(4);
        wait_settled();
        expect_refused("after a hold with gaps in the source");

        // Clear with a refusal in its cycle, then saturate, then clear at 0xFF the same way
        wait_pixel(first_frame, 12, 100);
        u_memory.write_stall_percent = 100;
        do
            settle_clk();
        while (counted_at != clk_count || clk_count - counted_since < 50);
        for (int at_full = 0; at_full < 2; at_full++) begin
            clear_while_refusing(at_full != 0, clear_clock);
            repeat (300)
                settle_clk();
            u_ring.access(1'b0, REFUSED_PIXELS, 8'h00, data, status, timeout);
            if (counted_since > clear_clock || counted_at != clk_count)
                report("refusals did not last from the clear to the end of the next read");
            if (timeout || status != 8'h01 || data != 8'hFF)
                report($sformatf("REFUSED_PIXELS read %0d status %02h %0d cycles after a clear under refusals",
                                 data, status, clk_count - clear_clock));
            $display("bench: cycle %0d REFUSED_PIXELS %0d cycles after a clear under refusals: %0d", cycle,
                     clk_count - clear_clock, data);
        end
        u_memory.write_stall_percent = 0;
        refused_full = 1;
        wait_settled();
        expect_refused("after more than 255 refusals");
        wait_pixel(first_frame, 20, 300);
        hold_writes(300);
        wait_settled();
        expect_refused("after more refusals at 255");
        clear_refused(8'hA3);
        expect_refused("after a clear at 255");

        // Hold writes over the end of the frame and the next vid_sof's wait for its grant
        wait_pixel(first_frame, 539, 600);
        hold_writes_until(first_frame, LAST_COUNTED - 1);
        wait_cycles(300);
        u_memory.write_stall_percent = 0;
        wait_pixel(first_frame + 1, 2, 0);
        expect_refused("after the end of a frame");
        while (sending)
            @(posedge clk);

        // Reset the ring node alone, which keeps the count
        ring_reset_access(1'b0, 8'h00, 8'(refused_expected()));

        // Reset clk alone with accesses during it
        fork
            reset_clk(400);
            begin
                repeat (12) @(posedge clk);
                expect_reply(1'b0, REFUSED_PIXELS, 8'h00, 8'h00, 8'h03, "clk reset");
                expect_reply(1'b1, REFUSED_PIXELS, 8'h69, 8'h00, 8'h03, "clk reset");
                expect_reply(1'b0, 8'h13, 8'h00, 8'h00, 8'h07, "clk reset");
                expect_reply(1'b1, 8'h13, 8'h69, 8'h00, 8'h07, "clk reset");
            end
        join
        count_from_zero();
        do
            u_ring.access(1'b0, REFUSED_PIXELS, 8'h00, data, status, timeout);
        while (!timeout && status == 8'h03);
        if (timeout || status != 8'h01 || data != 8'h00)
            report($sformatf("first read of REFUSED_PIXELS after rst_n gave %02h status %02h", data, status));
        $display("bench: cycle %0d clk reset with accesses done", cycle);

        // Reset clk alone at each offset into an access
        for (int write = 1; write >= 0; write--)
            for (int offset = 0; offset < 64; offset += 3)
                refused_reset_step(write != 0, offset);
        $display("bench: cycle %0d clk reset sweep done", cycle);

        // Write in the first cycle after a ring reset
        ring_reset_access(1'b1, 8'h4B, 8'h4B);
        expect_refused("after a write in the first cycle after ring_rst_n");

        // Send a frame cut by the next vid_sof, then a frame with a line error, then a frame
        // The cut at row 4, column 390 and the early vid_eol at column 631 of row 3 follow
        // columns where a hold stops partitions 1 and 2. A hold cannot stop partition 3 at the
        // end of a line, so the errors there are not used.
        error_frame = u_video.sof_accepted + 1;
        sending = 1;
        fork
            begin
                send(MIXED, 2, -1, -1, 4, 390);
                u_video.short_line_column = 631;
                send(MIXED, 3, -1, -1, 539, 959, SHORT_LINE, 3);
                u_video.short_line_column = 958;
                send(MIXED, 4, -1, -1, 2, 959);
                sending = 0;
            end
        join_none

        // Hold writes until the cut frame's last pixel is the oldest
        wait_pixel(error_frame, 3, 0);
        clear_refused(8'h3C);
        wait_pixel(error_frame, 4, 200);
        before_error = refused_before_error;
        sof_hold = refused_sof_hold;
        unsure = refused_unsure;
        hold_writes_until_oldest(sof_total + 4 * 960 + 390);
        wait_cycles(100);
        u_memory.write_stall_percent = 0;
        wait_settled();
        $display("bench: cycle %0d %0d refusals with the truncating vid_sof held, then %0d unsure and %0d in its hold for the grant",
                 cycle, refused_before_error - before_error, refused_unsure - unsure, refused_sof_hold - sof_hold);
        if (refused_before_error == before_error)
            report("no refusal with the truncating vid_sof held");
        if (refused_sof_hold == sof_hold)
            report("no refusal in the hold of the truncating vid_sof");
        expect_refused("after refusals over a truncating vid_sof");

        // Hold writes until the pixel before the early vid_eol is the oldest
        wait_pixel(error_frame + 1, 2, 0);
        clear_refused(8'hC3);
        wait_pixel(error_frame + 1, 3, 450);
        before_error = refused_before_error;
        after_end = refused_after_end;
        hold_writes_until_oldest(sof_total + 3 * 960 + 630);
        wait_cycles(100);
        u_memory.write_stall_percent = 0;
        wait_settled();
        $display("bench: cycle %0d %0d refusals with the early vid_eol held, %0d after the frame ended", cycle,
                 refused_before_error - before_error, refused_after_end - after_end);
        if (refused_before_error == before_error)
            report("no refusal with the early vid_eol held");
        expect_refused("after refusals up to a line error");

        // Hold writes in row 1 of the next frame, where refusals count again
        wait_pixel(error_frame + 2, 1, 0);
        clear_refused(8'h5A);
        wait_pixel(error_frame + 2, 1, 300);
        hold_writes(300);
        wait_settled();
        expect_refused("after a hold in the frame after a line error");
        while (sending)
            @(posedge clk);

        // Report the refusals and check that each kind was provoked
        $display("bench: cycle %0d pixels refused: %0d counted, %0d of them at a frame end, %0d with the pixel in error held, %0d in row 0, %0d of the first two of row 1, %0d of a vid_sof held for its grant, %0d after the frame ended, %0d unsure",
                 cycle, refused_counted, refused_frame_end, refused_before_error, refused_first_line,
                 refused_line_start, refused_sof_hold, refused_after_end, refused_unsure);
        $display("FIGURE refused_counted %0d", refused_counted);
        $display("FIGURE refused_uncounted %0d", refused_first_line + refused_line_start + refused_sof_hold
                 + refused_after_end);
        $display("FIGURE refused_before_error %0d", refused_before_error);
        $display("FIGURE refused_unsure %0d", refused_unsure);
        $display("FIGURE full_without_pixel %0d", full_without_pixel);
        if (full_without_pixel == 0)
            report("vid_ready was never low with no pixel offered");
        if (refused_first_line == 0)
            report("no refusal in row 0 provoked");
        if (refused_sof_hold == 0)
            report("no vid_sof held for its grant");
    endtask

    // Offer a frame and a ring access from the first cycle after reset
    task automatic first_access_after_reset();
        logic [7:0] data;
        logic [7:0] status;
        bit timeout;
        fork
            send(MIXED, 0, 0, 0, 2, 959);
            begin
                do
                    u_ring.access(1'b0, ID, 8'h00, data, status, timeout);
                while (!timeout && status == 8'h03);
                if (timeout || status != 8'h01 || data != 8'hB7)
                    report($sformatf("first ring read after reset gave %02h status %02h", data, status));
                check_reset_values();
            end
        join
        wait_cycles(2000);
        if (dmd_valid || dmd_reset_valid || !dmd_dark)
            report("DMD active after reset with no complete frame");
        u_cases.end_frame(u_video.complete_rows);
        frame_open = 0;
    endtask

    initial begin
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycle_limit));
        void'($urandom(seed));
        u_dmd.verbose = $test$plusargs("verbose");
        $display("bench: run %s, seed %0d, clk %0.3f ns", test, seed, clk_period);
        foreach (schedule_files[index])
            check_schedule_file(schedule_files[index][0], schedule_files[index][1]);
        case (test)
            "workload": run_workload();
            "display": run_display();
            "ring": run_ring();
            "refused": run_refused();
            default: report({"no run named ", test});
        endcase
        finish();
    end

endmodule
