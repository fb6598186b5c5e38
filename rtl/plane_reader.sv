// Plane reader

module plane_reader (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         load_valid,
    input  logic         load_slot,
    input  logic [2:0]   load_plane,
    output logic         plane_valid,
    output logic [39:0]  plane_data,
    output logic         slot_read,
    output logic [8:0]   slot_read_address,
    input  logic [255:0] slot_read_data,
    output logic         reader_busy
);

    localparam int GROUPS = 216;

    logic       start;
    logic       last_read;
    logic [2:0] plane;
    logic [2:0] access_plane;
    logic [2:0] capture_plane;
    logic       access_valid;
    logic       capture_valid;
    logic       decode1_valid;
    logic       decode2_valid;
    logic       select_valid;

    // Start a load when idle or in the last read
    // A load may follow the previous one with no gap, so the plane index
    // travels with each word down to decode 1.
    assign last_read = slot_read & (slot_read_address[7:0] == 8'(GROUPS - 1));
    assign start = load_valid & (~slot_read | last_read);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_read <= 1'b0;
            slot_read_address <= '0;
            plane <= '0;
        end else if (start) begin
            slot_read <= 1'b1;
            slot_read_address <= {load_slot, 8'd0};
            plane <= load_plane;
        end else if (slot_read) begin
            slot_read <= ~last_read;
            slot_read_address[7:0] <= slot_read_address[7:0] + 8'd1;
        end
    end

    // Keep the prefetcher off the macros while reading
    assign reader_busy = slot_read;

    // Check load spacing
    assert property (@(posedge clk) disable iff (!rst_n) !(load_valid & slot_read & ~last_read));

    // Carry the plane index with the word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_plane <= '0;
            capture_plane <= '0;
        end else begin
            access_plane <= plane;
            capture_plane <= access_plane;
        end
    end

    // Follow each word through the pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            capture_valid <= 1'b0;
            decode1_valid <= 1'b0;
            decode2_valid <= 1'b0;
            select_valid <= 1'b0;
            plane_valid <= 1'b0;
        end else begin
            access_valid <= slot_read;
            capture_valid <= access_valid;
            decode1_valid <= capture_valid;
            decode2_valid <= decode1_valid;
            select_valid <= decode2_valid;
            plane_valid <= select_valid;
        end
    end

    logic [8:0][5:0]  run_length;
    logic [9:0][5:0]  run_value;
    logic [8:0][9:0]  run_end;
    logic [8:0]       run_last;
    logic [3:0]       run_count_minus_1;
    logic [9:0]       run_bits;
    logic [39:0][5:0] raw_code;
    logic [39:0]      raw_bits;
    logic             raw;
    logic [9:0]       sum_01;
    logic [9:0]       sum_23;
    logic [9:0]       sum_45;
    logic [9:0]       sum_67;
    logic [9:0]       sum_03;
    logic [9:0]       sum_47;

    // Read the group header
    assign raw = slot_read_data[127];
    assign run_count_minus_1 = slot_read_data[123:120];

    // Split the run fields
    for (genvar k = 0; k < 10; k++) begin : g_run
        if (k < 9) begin : g_length
            assign run_length[k] = slot_read_data[12*k +: 6];
            assign run_last[k] = (4'(k) >= run_count_minus_1);
        end
        assign run_value[k] = slot_read_data[12*k + 6 +: 6];
        assign run_bits[k] = run_value[k][capture_plane];
    end

    // Pick the plane bit of every raw code
    for (genvar i = 0; i < 40; i++) begin : g_raw
        if (i < 20) begin : g_word0
            assign raw_code[i] = slot_read_data[6*i +: 6];
        end else begin : g_word1
            assign raw_code[i] = slot_read_data[128 + 6*(i-20) +: 6];
        end
        assign raw_bits[i] = raw_code[i][capture_plane];
    end

    // Sum run lengths in a tree
    assign sum_01 = 10'(run_length[0]) + 10'(run_length[1]);
    assign sum_23 = 10'(run_length[2]) + 10'(run_length[3]);
    assign sum_45 = 10'(run_length[4]) + 10'(run_length[5]);
    assign sum_67 = 10'(run_length[6]) + 10'(run_length[7]);
    assign sum_03 = sum_01 + sum_23;
    assign sum_47 = sum_45 + sum_67;

    assign run_end[0] = 10'(run_length[0]);
    assign run_end[1] = sum_01;
    assign run_end[2] = sum_01 + 10'(run_length[2]);
    assign run_end[3] = sum_03;
    assign run_end[4] = sum_03 + 10'(run_length[4]);
    assign run_end[5] = sum_03 + sum_45;
    assign run_end[6] = sum_03 + (sum_45 + 10'(run_length[6]));
    assign run_end[7] = sum_03 + sum_47;
    assign run_end[8] = sum_03 + (sum_47 + 10'(run_length[8]));

    logic            decode1_clk;
    logic [8:0][9:0] decode1_end;
    logic [8:0]      decode1_last;
    logic [39:0]     decode1_bits;
    logic            decode1_raw;

    clock_gate u_decode1_gate (
        .clk         (clk),
        .enable      (capture_valid),
        .test_enable (scan_en),
        .gated_clk   (decode1_clk)
    );

    // Register run ends, last-run mask and plane bits
    // For a run group the low ten plane bits carry the run values, and the
    // upper thirty are never selected.
    always_ff @(posedge decode1_clk) begin
        decode1_end <= run_end;
        decode1_last <= run_last;
        decode1_bits[39:10] <= raw_bits[39:10];
        decode1_bits[9:0] <= raw ? raw_bits[9:0] : run_bits;
        decode1_raw <= raw;
    end

    logic [39:0][8:0] past_run;
    logic [39:0][3:0] run_index;

    // Find the run of every position
    // Runs from the last one on are treated as never ending. Positions past
    // the coded lengths then take the last run's value.
    for (genvar i = 0; i < 40; i++) begin : g_position
        for (genvar k = 0; k < 9; k++) begin : g_compare
            assign past_run[i][k] = (decode1_end[k] <= 10'(i)) & ~decode1_last[k];
        end

        assign run_index[i][3] = past_run[i][7];
        assign run_index[i][2] = past_run[i][3] & ~past_run[i][7];
        assign run_index[i][1] = (past_run[i][1] & ~past_run[i][3]) | (past_run[i][5] & ~past_run[i][7]);
        assign run_index[i][0] = (past_run[i][0] & ~past_run[i][1]) | (past_run[i][2] & ~past_run[i][3])
                               | (past_run[i][4] & ~past_run[i][5]) | (past_run[i][6] & ~past_run[i][7])
                               | past_run[i][8];
    end

    logic             decode2_clk;
    logic [39:0][3:0] decode2_index;
    logic [39:0]      decode2_bits;
    logic             decode2_raw;

    clock_gate u_decode2_gate (
        .clk         (clk),
        .enable      (decode1_valid),
        .test_enable (scan_en),
        .gated_clk   (decode2_clk)
    );

    // Register run indices
    always_ff @(posedge decode2_clk) begin
        decode2_index <= run_index;
        decode2_bits <= decode1_bits;
        decode2_raw <= decode1_raw;
    end

    logic [9:0]  run_values;
    logic [39:0] selected_bits;

    // Select the plane bit of every position
    assign run_values = decode2_bits[9:0];

    for (genvar i = 0; i < 40; i++) begin : g_select
        assign selected_bits[i] = decode2_raw ? decode2_bits[i] : run_values[decode2_index[i]];
    end

    logic        select_clk;
    logic [39:0] select_bits;

    clock_gate u_select_gate (
        .clk         (clk),
        .enable      (decode2_valid),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    // Register selected bits
    always_ff @(posedge select_clk) begin
        select_bits <= selected_bits;
    end

    logic output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (select_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // Hold the plane word between loads
    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            plane_data <= '0;
        end else begin
            plane_data <= select_bits;
        end
    end

endmodule
