// Prefetcher

module prefetcher (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         fetch_valid,
    input  logic         fetch_slot,
    input  logic         fetch_buffer,
    input  logic [1:0]   fetch_color,
    input  logic [3:0]   fetch_block,
    output logic         fetch_done,
    output logic         prefetch_req_valid,
    output logic [15:0]  prefetch_req_addr,
    input  logic         prefetch_req_ready,
    input  logic         prefetch_data_valid,
    input  logic [127:0] prefetch_data,
    output logic         prefetch_data_ready,
    output logic         slot_write,
    output logic [8:0]   slot_address,
    output logic [255:0] slot_write_data,
    input  logic         reader_busy
);

    localparam int GROUPS = 216;
    localparam int MAX_WORDS = 432;

    logic       active;
    logic       slot;
    logic       buffer;
    logic [1:0] color;
    logic [3:0] block;
    logic [8:0] requested;
    logic [8:0] received;
    logic [7:0] group;
    logic       second_word;
    logic       parsed;
    logic       write_pending;
    logic       write_raw;
    logic       start;
    logic       request;
    logic       take;
    logic       keep;
    logic       group_complete;
    logic       finish;

    // Accept a fetch when idle
    assign start = fetch_valid & ~active;

    // Check fetch spacing
    assert property (@(posedge clk) disable iff (!rst_n) !(fetch_valid & active));

    // Latch the fetch target
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 1'b0;
            buffer <= 1'b0;
            color <= '0;
            block <= '0;
        end else if (start) begin
            slot <= fetch_slot;
            buffer <= fetch_buffer;
            color <= fetch_color;
            block <= fetch_block;
        end
    end

    // Request words from 0 upward
    assign prefetch_req_valid = active & ~parsed & (requested != 9'(MAX_WORDS));
    assign prefetch_req_addr = {buffer, color, block, requested};
    assign request = prefetch_req_valid & prefetch_req_ready;

    // Take words while the group register is free
    // Words past the last group are taken and dropped to return their credits.
    assign prefetch_data_ready = active & (parsed | ~write_pending);
    assign take = prefetch_data_valid & prefetch_data_ready;
    assign keep = take & ~parsed;
    assign group_complete = keep & (second_word | ~prefetch_data[127]);

    // Write a complete group when the reader leaves the macros free
    assign slot_write = write_pending & ~reader_busy;
    assign slot_address = {slot, group};

    // Finish once every group is written and every read has returned
    assign finish = active & parsed & ~write_pending & (received == requested);

    // Track fetch progress
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            requested <= '0;
            received <= '0;
            group <= '0;
            second_word <= 1'b0;
            parsed <= 1'b0;
            write_pending <= 1'b0;
            write_raw <= 1'b0;
            fetch_done <= 1'b0;
        end else begin
            fetch_done <= finish;

            if (start) begin
                active <= 1'b1;
                requested <= '0;
                received <= '0;
                group <= '0;
                second_word <= 1'b0;
                parsed <= 1'b0;
            end else if (finish) begin
                active <= 1'b0;
            end

            if (request) begin
                requested <= requested + 9'd1;
            end

            if (take) begin
                received <= received + 9'd1;
            end

            if (keep) begin
                second_word <= ~second_word & prefetch_data[127];
            end

            if (group_complete) begin
                write_pending <= 1'b1;
                write_raw <= second_word;
                parsed <= (group == 8'(GROUPS - 1));
            end else if (slot_write) begin
                write_pending <= 1'b0;
            end

            if (slot_write) begin
                group <= group + 8'd1;
            end
        end
    end

    logic         low_clk;
    logic         high_clk;
    logic [127:0] low_word;
    logic [127:0] high_word;

    // Load the group register halves
    clock_gate u_low_gate (
        .clk         (clk),
        .enable      (keep & ~second_word),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
        .clk         (clk),
        .enable      (keep & second_word),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
        low_word <= prefetch_data;
    end

    always_ff @(posedge high_clk) begin
        high_word <= prefetch_data;
    end

    // Zero the upper half for run groups
    assign slot_write_data = {high_word & {128{write_raw}}, low_word};

endmodule
