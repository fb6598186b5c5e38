// DMD row port

module dmd_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [3:0]   plane_valid,
    input  logic [159:0] plane_data,

    input  logic         load_request,
    input  logic [3:0]   load_block,
    input  logic         reset_request,
    input  logic [3:0]   reset_block,
    input  logic [1:0]   color,
    input  logic         dark,
    output logic         load_end,

    output logic         dmd_valid,
    output logic [159:0] dmd_data,
    output logic [9:0]   dmd_row_addr,
    output logic [2:0]   dmd_segment,
    output logic [3:0]   dmd_block_sel,
    output logic         dmd_reset_valid,
    output logic [3:0]   dmd_reset_block,
    output logic         dmd_load_start,
    output logic [1:0]   dmd_color,
    output logic         dmd_dark
);

    logic       word_valid;
    logic [5:0] word_row;
    logic [2:0] word_segment;
    logic       word_first;
    logic       word_last;
    logic [3:0] queued_block;
    logic [9:0] queued_row;
    logic       word_clk;

    // The four slices leave the partitions in the same cycle.
    assign word_valid = (plane_valid == 4'b1111);
    assign word_first = (word_row == 6'd0) && (word_segment == 3'd0);
    assign word_last = (word_row == 6'd35) && (word_segment == 3'd5);

    // Latch the block of the next load
    // The next request can come up to 9 cycles before the previous load's last word, so the
    // block select waits here until the load's first word arrives.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queued_block <= '0;
            queued_row <= '0;
        end else if (load_request) begin
            queued_block <= load_block;
            queued_row <= {1'b0, load_block, 5'd0} + {4'd0, load_block, 2'd0};
        end
    end

    // Register row words
    clock_gate u_word_gate (
        .clk        (clk),
        .enable     (word_valid),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            dmd_data <= '0;
            dmd_row_addr <= '0;
            dmd_segment <= '0;
            dmd_block_sel <= '0;
            word_row <= '0;
            word_segment <= '0;
        end else begin
            dmd_data <= plane_data;
            dmd_segment <= word_segment;
            if (word_first) begin
                dmd_row_addr <= queued_row;
                dmd_block_sel <= queued_block;
            end else if (word_segment == 3'd0) begin
                dmd_row_addr <= dmd_row_addr + 10'd1;
            end
            if (word_segment == 3'd5) begin
                word_segment <= 3'd0;
                word_row <= word_last ? 6'd0 : word_row + 6'd1;
            end else begin
                word_segment <= word_segment + 3'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dmd_valid <= 1'b0;
            load_end <= 1'b0;
            dmd_load_start <= 1'b0;
        end else begin
            dmd_valid <= word_valid;
            load_end <= word_valid && word_last;
            dmd_load_start <= load_request;
        end
    end

    // Register block resets
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dmd_reset_valid <= 1'b0;
            dmd_reset_block <= '0;
        end else begin
            dmd_reset_valid <= reset_request;
            if (reset_request) begin
                dmd_reset_block <= reset_block;
            end
        end
    end

    // Register light source state
    // dmd_dark comes out of reset high, because no display frame runs then.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dmd_color <= 2'd0;
            dmd_dark <= 1'b1;
        end else begin
            dmd_color <= color;
            dmd_dark <= dark;
        end
    end

endmodule
