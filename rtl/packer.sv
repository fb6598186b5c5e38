// Run-length packer

module packer (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            frame_start,
    input  logic            code_valid,
    input  logic [2:0][5:0] code,
    output logic            code_ready,
    output logic            word_valid,
    output logic [14:0]     word_address,
    output logic [127:0]    word_data,
    input  logic            word_ready,
    output logic            idle
);

    localparam logic [5:0] LAST_POSITION = 6'd39;
    localparam logic [5:0] SECOND_HALF = 6'd20;
    localparam logic [2:0] LAST_GROUP = 3'd5;
    localparam logic [5:0] LAST_BLOCK_ROW = 6'd35;
    localparam logic [3:0] LAST_RUN = 4'd9;

    logic       accept;
    logic       group_end;
    logic       first_code;
    logic       group_complete;
    logic       hold_busy;
    logic [5:0] position;
    logic [2:0] group;
    logic [5:0] block_row;
    logic [3:0] block;
    logic [3:0] complete_block;
    logic       complete_first;

    logic [2:0][1:0] pending;

    // Stall while the previous group still needs the slots about to be written
    // Raw word 1 is read from the code slots themselves, so the previous group must
    // be out before codes 20 to 39 of the next group overwrite them.
    assign hold_busy = group_complete | (|pending);
    assign code_ready = ~(((position == SECOND_HALF) | (position == LAST_POSITION)) & hold_busy);
    assign accept = code_valid & code_ready;
    assign group_end = accept & (position == LAST_POSITION);
    assign first_code = position == 6'd0;

    // Count codes, groups and block rows
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 6'd0;
            group <= 3'd0;
            block_row <= 6'd0;
            block <= 4'd0;
        end else if (frame_start) begin
            position <= 6'd0;
            group <= 3'd0;
            block_row <= 6'd0;
            block <= 4'd0;
        end else if (accept) begin
            position <= group_end ? 6'd0 : position + 6'd1;
            if (group_end) begin
                group <= (group == LAST_GROUP) ? 3'd0 : group + 3'd1;
                if (group == LAST_GROUP) begin
                    block_row <= (block_row == LAST_BLOCK_ROW) ? 6'd0 : block_row + 6'd1;
                    if (block_row == LAST_BLOCK_ROW) begin
                        block <= block + 4'd1;
                    end
                end
            end
        end
    end

    // Note the finished group
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_complete <= 1'b0;
            complete_block <= 4'd0;
            complete_first <= 1'b0;
        end else begin
            group_complete <= group_end & ~frame_start;
            if (group_end) begin
                complete_block <= block;
                complete_first <= (group == 3'd0) & (block_row == 6'd0);
            end
        end
    end

    // Store the codes, three colors per slot
    logic [17:0] slot [40];

    for (genvar i = 0; i < 40; i++) begin : g_slot
        logic slot_clk;

        clock_gate u_slot_gate (
            .clk        (clk),
            .enable     (accept & (position == 6'(i))),
            .test_enable(scan_en),
            .gated_clk  (slot_clk)
        );

        logic [17:0] value;

        always_ff @(posedge slot_clk) begin
            value <= code;
        end

        assign slot[i] = value;
    end

    // Build the run word of each color
    logic [119:0] runs [3];
    logic [3:0]   run_index [3];
    logic         overflow [3];
    logic [239:0] codes [3];

    // Keep the run fields a packed vector, because each color clocks its fields from its
    // own gate, and synthesis leaves an array with three write clocks as an unmapped memory.
    logic [2:0][9:0][11:0] run_field;

    for (genvar c = 0; c < 3; c++) begin : g_color
        logic [5:0] previous;
        logic [5:0] run_length;
        logic       same;
        logic [5:0] length_next;

        for (genvar i = 0; i < 40; i++) begin : g_gather
            assign codes[c][6*i +: 6] = slot[i][6*c +: 6];
        end

        for (genvar k = 0; k < 10; k++) begin : g_field
            assign runs[c][12*k +: 12] = run_field[c][k];
        end

        assign same = code[c] == previous;
        assign length_next = (first_code | ~same) ? 6'd1 : run_length + 6'd1;

        // Clock the run registers on accepted codes
        logic run_clk;

        clock_gate u_run_gate (
            .clk        (clk),
            .enable     (accept),
            .test_enable(scan_en),
            .gated_clk  (run_clk)
        );

        // Track the open run
        always_ff @(posedge run_clk or negedge rst_n) begin
            if (!rst_n) begin
                previous <= 6'd0;
                run_length <= 6'd0;
                run_index[c] <= 4'd0;
                overflow[c] <= 1'b0;
            end else begin
                previous <= code[c];
                run_length <= length_next;
                if (first_code) begin
                    run_index[c] <= 4'd0;
                    overflow[c] <= 1'b0;
                end else if (!same) begin
                    if (run_index[c] == LAST_RUN) begin
                        overflow[c] <= 1'b1;
                    end else begin
                        run_index[c] <= run_index[c] + 4'd1;
                    end
                end
            end
        end

        // Write the open run into its field
        // The first code of a group clears the fields above run 0, because
        // unused runs must read as 0.
        for (genvar k = 0; k < 10; k++) begin : g_run
            logic run_write;

            assign run_write = accept & (first_code
                             | (~overflow[c] & (same ? (run_index[c] == 4'(k))
                                                     : (run_index[c] == 4'(k - 1)))));

            always_ff @(posedge run_clk) begin
                if (run_write) begin
                    if (first_code && k != 0) begin
                        run_field[c][k] <= 12'd0;
                    end else begin
                        run_field[c][k] <= {code[c], length_next};
                    end
                end
            end
        end
    end

    // Hold the run word or raw word 0
    logic [123:0]      hold [3];
    logic [2:0]        hold_raw;
    logic [3:0]        hold_block;
    logic [2:0][8:0]   word_count;
    logic [1:0]        color;
    logic              take;

    for (genvar c = 0; c < 3; c++) begin : g_hold
        logic hold_clk;

        clock_gate u_hold_gate (
            .clk        (clk),
            .enable     (group_complete),
            .test_enable(scan_en),
            .gated_clk  (hold_clk)
        );

        logic [123:0] value;

        always_ff @(posedge hold_clk) begin
            value <= overflow[c] ? {4'd0, codes[c][119:0]} : {run_index[c], runs[c]};
        end

        assign hold[c] = value;
    end

    // Pick the lowest color with a word left
    assign color = (pending[0] != 2'd0) ? 2'd0 : ((pending[1] != 2'd0) ? 2'd1 : 2'd2);
    assign word_valid = |pending;
    assign take = word_valid & word_ready;

    always_comb begin
        if (!hold_raw[color]) begin
            word_data = {4'd0, hold[color][123:0]};
        end else if (pending[color] == 2'd2) begin
            word_data = {1'b1, 7'd0, hold[color][119:0]};
        end else begin
            word_data = {8'd0, codes[color][239:120]};
        end
    end

    assign word_address = {color, hold_block, word_count[color]};

    // Count words, restarting at each block
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
            hold_raw <= 3'd0;
            hold_block <= 4'd0;
            word_count <= '0;
        end else if (group_complete) begin
            for (int c = 0; c < 3; c++) begin
                pending[c] <= overflow[c] ? 2'd2 : 2'd1;
                if (complete_first) begin
                    word_count[c] <= 9'd0;
                end
            end
            hold_raw <= {overflow[2], overflow[1], overflow[0]};
            hold_block <= complete_block;
        end else if (take) begin
            pending[color] <= pending[color] - 2'd1;
            word_count[color] <= word_count[color] + 9'd1;
        end
    end

    assign idle = ~hold_busy;

endmodule
