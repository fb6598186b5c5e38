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

    logic [7:0] unmapped [6] = '{8'h07, 8'h0B, 8'h0F, 8'h12, 8'h80, 8'hFF};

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
            default: report({"no run named ", test});
        endcase
        finish();
    end

endmodule
