// DMD port monitor

module dmd_monitor (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         dmd_valid,
    input  logic [159:0] dmd_data,
    input  logic [9:0]   dmd_row_addr,
    input  logic [2:0]   dmd_segment,
    input  logic [3:0]   dmd_block_sel,
    input  logic         dmd_reset_valid,
    input  logic [3:0]   dmd_reset_block,
    input  logic         dmd_load_start,
    input  logic [1:0]   dmd_color,
    input  logic         dmd_dark
);

    localparam int BLOCKS = 15;
    localparam int GROUPS = 216;
    localparam int RECORDS = 4;
    localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
    localparam int LATENCY_LIMIT = 12;
    localparam int LATE_WINDOW = 3;
    localparam int SETTLE = 6;

    localparam int NEED_LOAD = 0;
    localparam int LOADING = 1;
    localparam int LOADED = 2;

    int errors = 0;
    bit verbose = 0;
    longint cycle = 0;
    int settled = 0;

    // Schedule registers as last written
    int shadow_unit = 9440;
    int shadow_transition = 72000;
    int end_unit = 9440;
    int end_transition = 72000;

    // Display frames, by sequence number modulo RECORDS
    bit     display_on = 0;
    int     record_count = 0;
    int     record_kind [RECORDS];
    int     record_index [RECORDS];
    int     record_unit [RECORDS];
    int     record_transition [RECORDS];
    longint record_length [RECORDS];
    longint record_start [RECORDS];
    int     due [RECORDS][BLOCKS][7];
    int     plane [RECORDS][BLOCKS][7];
    int     resets_of [RECORDS][BLOCKS];
    bit     next_pending = 0;
    int     next_kind = 0;
    int     next_index = 0;
    longint frame_end = NEVER;

    // Block cursors
    int     block_record [BLOCKS];
    int     block_field [BLOCKS];
    int     block_reset [BLOCKS];
    int     block_state [BLOCKS];
    longint block_load_end [BLOCKS];
    longint block_last_reset [BLOCKS];
    bit     block_missing [BLOCKS];

    // Load in progress
    longint starts [$];
    bit     loading = 0;
    int     load_block = 0;
    int     load_group = 0;
    int     load_mismatches = 0;
    longint load_first = 0;
    longint last_word = -100;
    longint last_start = -100000;

    // Dark and color windows
    longint lit_from = NEVER;
    longint lit_until = 0;
    int     lit_color = 0;
    longint dark_from = NEVER;
    longint last_reset_cycle = -10;
    int     last_reset_block = -1;

    // Results
    longint loads = 0;
    longint resets = 0;
    longint late_resets = 0;
    longint frames_shown = 0;
    longint group_words_total = 0;
    longint group_loads_total = 0;
    longint group_first = 0;
    longint group_loads = 0;
    int     latency_peak = 0;
    longint start_spacing = NEVER;

    // Earliest due reset, field end and missing-reset limit over all blocks
    // These are kept between the events that move a block, so that the per-cycle checks and the
    // pacing of the bench do not walk all fifteen blocks in every cycle.
    bit     bounds_stale = 1;
    bit     unanchored = 0;
    longint earliest_due = NEVER;
    longint earliest_field_end = NEVER;
    longint earliest_limit = NEVER;

    task automatic report(input string message);
        errors++;
        if (errors <= 30)
            $display("ERROR %0t dmd: %s", $time, message);
    endtask

    // Fill one record's due times and planes
    task automatic fill_schedule(input int record, input int unit, input int transition);
        int step;
        int phase;
        int first;
        int starts_of [7];
        step = 4 * unit + unit / 5;
        for (int k = 0; k <= 6; k++)
            starts_of[k] = ((1 << k) - 1) * unit;

        bounds_stale = 1;
        record_unit[record] = unit;
        record_transition[record] = transition;
        record_length[record] = 3 * longint'(transition + 63 * unit + 15);
        for (int block = 0; block < BLOCKS; block++) begin
            phase = block * step;
            first = 0;
            while (first < 5 && starts_of[first + 1] <= phase)
                first++;
            due[record][block][0] = transition + block;
            plane[record][block][0] = first;
            resets_of[record][block] = 1;
        end

        // Walk the plane starts after each phase, then the wrap and the starts again
        for (int entry = 0; entry < BLOCKS * 11; entry++) begin
            int block;
            int crossing;
            int position;
            int count;
            block = entry / 11;
            crossing = entry % 11 + 1;
            phase = block * step;
            position = crossing <= 6 ? starts_of[crossing] : 63 * unit + starts_of[crossing - 6];
            count = resets_of[record][block];
            if (position > phase && position < phase + 63 * unit) begin
                due[record][block][count] = transition + block + position - phase;
                plane[record][block][count] = (plane[record][block][count - 1] + 1) % 6;
                resets_of[record][block] = count + 1;
            end
        end
    endtask

    task automatic new_record(input int kind, input int index, input int unit, input int transition);
        int record;
        record = record_count % RECORDS;
        record_kind[record] = kind;
        record_index[record] = index;
        record_start[record] = -1;
        fill_schedule(record, unit, transition);
        record_count++;
    endtask

    // A display frame starts from a complete buffer
    task automatic start_display(input int kind, input int index);
        bounds_stale = 1;
        if (!display_on) begin
            display_on = 1;
            record_count = 0;
            new_record(kind, index, shadow_unit, shadow_transition);
            for (int block = 0; block < BLOCKS; block++) begin
                block_record[block] = 0;
                block_field[block] = 0;
                block_reset[block] = 0;
                block_state[block] = NEED_LOAD;
                block_missing[block] = 0;
                block_last_reset[block] = cycle;
            end
            frames_shown++;
        end else begin
            next_pending = 1;
            next_kind = kind;
            next_index = index;
        end
    endtask

    task automatic set_schedule(input int unit, input int transition);
        shadow_unit = unit;
        shadow_transition = transition;
    endtask

    // Forget the display at a reset of clk
    task automatic stop_display();
        bounds_stale = 1;
        display_on = 0;
        next_pending = 0;
        loading = 0;
        starts.delete();
        lit_from = NEVER;
        dark_from = NEVER;
        frame_end = NEVER;
        late_resets = 0;
    endtask

    // Due cycle of a block's next reset, NEVER before the frame is anchored
    function automatic longint due_cycle(input int block);
        int record;
        record = block_record[block] % RECORDS;
        if (block_record[block] >= record_count || record_start[record] < 0)
            return NEVER;
        return record_start[record] + block_field[block] * (record_length[record] / 3)
               + due[record][block][block_reset[block]];
    endfunction

    // Recompute the earliest bounds after a block has moved
    function automatic void refresh_bounds();
        unanchored = 0;
        earliest_due = NEVER;
        earliest_field_end = NEVER;
        earliest_limit = NEVER;
        for (int block = 0; block < BLOCKS; block++) begin
            int record;
            longint due_at;
            longint field_end;
            longint limit;
            record = block_record[block] % RECORDS;
            due_at = due_cycle(block);
            if (due_at < earliest_due)
                earliest_due = due_at;
            if (block_record[block] >= record_count || record_start[record] < 0) begin
                unanchored = 1;
            end else begin
                field_end = record_start[record] + (block_field[block] + 1) * (record_length[record] / 3);
                if (field_end < earliest_field_end)
                    earliest_field_end = field_end;
            end
            if (block_state[block] == LOADED && !block_missing[block] && due_at != NEVER) begin
                limit = due_at + 2 > block_load_end[block] + LATE_WINDOW + 1
                        ? due_at + 2 : block_load_end[block] + LATE_WINDOW + 1;
                if (limit < earliest_limit)
                    earliest_limit = limit;
            end
        end
        bounds_stale = 0;
    endfunction

    // Open the record of a block that moves into the next display frame
    task automatic reach_record(input int block);
        if (block_record[block] >= record_count) begin
            if (next_pending)
                new_record(next_kind, next_index, end_unit, end_transition);
            else
                new_record(record_kind[(record_count - 1) % RECORDS],
                           record_index[(record_count - 1) % RECORDS], end_unit, end_transition);
            next_pending = 0;
            frames_shown++;
        end
    endtask

    task automatic begin_load();
        longint start;
        longint latency;
        int block;
        if (starts.size() == 0) begin
            report("row word without dmd_load_start");
            start = cycle - 10;
        end else begin
            start = starts.pop_front();
        end
        block = int'(dmd_block_sel);
        latency = cycle - (start - 1);
        bounds_stale = 1;

        // Latency and back-to-back accounting
        if (start <= last_word + 1) begin
            if (cycle > last_word + 1 && latency > LATENCY_LIMIT)
                report($sformatf("load of block %0d started %0d cycles after its request", block, latency));
            group_loads++;
        end else begin
            if (latency > LATENCY_LIMIT)
                report($sformatf("load of block %0d took %0d cycles from request to first row word",
                                 block, latency));
            if (latency > latency_peak)
                latency_peak = int'(latency);
            if (group_loads >= 2) begin
                group_words_total += last_word - group_first + 1;
                group_loads_total += group_loads;
            end
            group_loads = 1;
            group_first = cycle;
        end
        if (start - last_start < start_spacing)
            start_spacing = start - last_start;
        last_start = start;

        if (verbose)
            $display("dmd: cycle %0d load of block %0d requested at %0d", cycle, block, start - 1);
        loading = 1;
        load_block = block;
        load_group = 0;
        load_mismatches = 0;
        load_first = cycle;
        loads++;
        if (!display_on)
            report($sformatf("load of block %0d with no display frame running", block));
        else if (block >= BLOCKS)
            report($sformatf("load of block %0d", block));
        else begin
            reach_record(block);
            if (block_state[block] != NEED_LOAD)
                report($sformatf("second load of block %0d before its reset", block));
            else if (start - 1 < block_last_reset[block])
                report($sformatf("load of block %0d requested before its previous reset", block));
            block_state[block] = LOADING;
        end
    endtask

    // Check one row word
    task automatic check_word();
        int record;
        int row;
        int segment;
        logic [159:0] expected;
        row = 36 * load_block + load_group / 6;
        segment = load_group % 6;
        if (int'(dmd_block_sel) != load_block || int'(dmd_row_addr) != row
                || int'(dmd_segment) != segment)
            report($sformatf("row word %0d of block %0d at row %0d segment %0d block %0d",
                             load_group, load_block, dmd_row_addr, dmd_segment, dmd_block_sel));
        if (display_on && load_block < BLOCKS) begin
            record = block_record[load_block] % RECORDS;
            expected = bpf_top_tb.u_cases.row_word(record_kind[record], record_index[record],
                                                   block_field[load_block], row, segment,
                                                   plane[record][load_block][block_reset[load_block]]);
            if (dmd_data !== expected) begin
                load_mismatches++;
                if (load_mismatches <= 2)
                    report($sformatf("block %0d color %0d plane %0d row %0d segment %0d: %040h, expected %040h",
                                     load_block, block_field[load_block],
                                     plane[record][load_block][block_reset[load_block]],
                                     row, segment, dmd_data, expected));
            end
        end
        load_group++;
        if (load_group == GROUPS) begin
            bounds_stale = 1;
            loading = 0;
            last_word = cycle;
            if (display_on && load_block < BLOCKS) begin
                block_state[load_block] = LOADED;
                block_load_end[load_block] = cycle;
            end
        end
    endtask

    task automatic check_reset();
        int block;
        int record;
        longint due_at;
        block = int'(dmd_reset_block);
        resets++;
        bounds_stale = 1;

        if (cycle == last_reset_cycle + 1 && block == last_reset_block)
            report($sformatf("block %0d reset held for two cycles", block));
        if (!display_on || block >= BLOCKS) begin
            report($sformatf("reset of block %0d with no display frame running", block));
        end else if (block_state[block] != LOADED) begin
            report($sformatf("reset of block %0d before its load ended", block));
        end else begin
            record = block_record[block] % RECORDS;

            // Anchor the frame on block 0's first reset
            if (record_start[record] < 0) begin
                if (block == 0 && block_field[block] == 0 && block_reset[block] == 0) begin
                    record_start[record] = cycle - record_transition[record];
                    frame_end = record_start[record] + record_length[record];
                    $display("dmd: cycle %0d display frame %0d opens, U %0d, T %0d, started at %0d",
                             cycle, block_record[block], record_unit[record], record_transition[record],
                             record_start[record]);
                end else begin
                    report($sformatf("reset of block %0d before block 0 opened the display frame", block));
                end
            end
            due_at = due_cycle(block);
            if (verbose)
                $display("dmd: cycle %0d reset of block %0d frame %0d field %0d reset %0d due %0d",
                         cycle, block, block_record[block], block_field[block], block_reset[block], due_at);
            if (dmd_color != 2'(block_field[block]))
                report($sformatf("reset of block %0d in field %0d with dmd_color %0d", block,
                                 block_field[block], dmd_color));
            if (cycle < due_at) begin
                report($sformatf("reset of block %0d at %0d, %0d cycles early", block, cycle, due_at - cycle));
            end else if (cycle > due_at) begin
                if (block_load_end[block] >= due_at - 2 && cycle <= block_load_end[block] + LATE_WINDOW) begin
                    late_resets++;
                end else if (!(cycle == due_at + 1 && last_reset_cycle == due_at)) begin
                    report($sformatf("reset of block %0d at %0d, due %0d, load ended %0d", block, cycle,
                                     due_at, block_load_end[block]));
                end
            end

            // Open the lit part of a field
            if (block == BLOCKS - 1 && block_reset[block] == 0 && record_start[record] >= 0) begin
                lit_from = cycle + 2;
                lit_until = record_start[record] + block_field[block] * (record_length[record] / 3)
                            + record_transition[record] + 63 * record_unit[record] - 1;
                lit_color = block_field[block];
                dark_from = lit_until + 2;
            end

            // Move to the next reset
            block_last_reset[block] = cycle;
            block_state[block] = NEED_LOAD;
            block_missing[block] = 0;
            block_reset[block]++;
            if (block_reset[block] == resets_of[record][block]) begin
                block_reset[block] = 0;
                block_field[block]++;
                if (block_field[block] == 3) begin
                    block_field[block] = 0;
                    block_record[block]++;
                end
            end
        end
        last_reset_cycle = cycle;
        last_reset_block = block;
    endtask

    always @(posedge clk) begin
        cycle++;
        if (!rst_n) begin
            settled = 0;
            if (display_on || loading)
                stop_display();
        end else begin
            if (settled < SETTLE + 1)
                settled++;
            if (settled == SETTLE)
                dark_from = cycle;

            // Take the schedule at the end of a display frame
            if (cycle == frame_end) begin
                end_unit = shadow_unit;
                end_transition = shadow_transition;
            end

            if (dmd_load_start)
                starts.push_back(cycle);
            if (starts.size() > 0 && !loading && !dmd_valid
                    && cycle - (starts[0] > last_word ? starts[0] : last_word) > LATENCY_LIMIT) begin
                report($sformatf("dmd_load_start at %0d without row words", starts[0]));
                void'(starts.pop_front());
            end

            if (dmd_valid) begin
                if (!loading)
                    begin_load();
                check_word();
            end else if (loading) begin
                report($sformatf("gap after row word %0d of block %0d", load_group, load_block));
                loading = 0;
            end

            if (dmd_reset_valid)
                check_reset();

            // Resets that should have come
            if (display_on) begin
                if (bounds_stale)
                    refresh_bounds();
                if (cycle > earliest_limit) begin
                    for (int block = 0; block < BLOCKS; block++)
                        if (block_state[block] == LOADED && !block_missing[block]) begin
                            longint due_at;
                            due_at = due_cycle(block);
                            if (due_at != NEVER && cycle > due_at + 2 && cycle > block_load_end[block] + LATE_WINDOW + 1) begin
                                report($sformatf("no reset of block %0d, due %0d, load ended %0d", block,
                                                 due_at, block_load_end[block]));
                                block_missing[block] = 1;
                            end
                        end
                    bounds_stale = 1;
                end
            end

            // Dark and color
            if (settled >= SETTLE) begin
                if (cycle >= lit_from && cycle <= lit_until) begin
                    if (dmd_dark)
                        report("dmd_dark high while every block shows its planes");
                    if (dmd_color != 2'(lit_color))
                        report($sformatf("dmd_color %0d in field %0d", dmd_color, lit_color));
                end
                if (cycle >= dark_from && !dmd_dark) begin
                    report("dmd_dark low between fields or with no display frame");
                    dark_from = NEVER;
                end
            end
        end
    end

    // Longest wait for a reset, for the end of a run
    function automatic longint overdue();
        if (!display_on)
            return 0;
        if (bounds_stale)
            refresh_bounds();
        if (earliest_due == NEVER || cycle <= earliest_due)
            return 0;
        return cycle - earliest_due;
    endfunction

    // Cycles left in the earliest field that a block is still in, 0 before the frame is anchored
    function automatic longint field_left();
        if (!display_on)
            return 0;
        if (bounds_stale)
            refresh_bounds();
        if (unanchored)
            return 0;
        return earliest_field_end - cycle;
    endfunction

    function automatic int plane_cycles();
        longint words;
        longint count;
        words = group_words_total;
        count = group_loads_total;
        if (group_loads >= 2 && !loading) begin
            words += last_word - group_first + 1;
            count += group_loads;
        end
        if (count == 0)
            return 0;
        return int'((words + count - 1) / count);
    endfunction

endmodule
