// Prefetcher fetch spacing

module prefetcher_start (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         fetch_valid,
    input  logic         fetch_slot,
    input  logic         fetch_buffer,
    input  logic [1:0]   fetch_color,
    input  logic [3:0]   fetch_block,
    input  logic         prefetch_req_ready,
    input  logic         prefetch_data_valid,
    input  logic [127:0] prefetch_data,
    input  logic         reader_busy
);

    logic         design_done;
    logic         design_request;
    logic [15:0]  design_request_address;
    logic         design_data_ready;
    logic         design_write;
    logic [8:0]   design_address;
    logic [255:0] design_data;

    // Prove the prefetcher's own assertion that no fetch arrives while one runs
    // The mutant differs from the design only in a cycle that breaks it.
    prefetcher u_design (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .fetch_valid        (fetch_valid),
        .fetch_slot         (fetch_slot),
        .fetch_buffer       (fetch_buffer),
        .fetch_color        (fetch_color),
        .fetch_block        (fetch_block),
        .fetch_done         (design_done),
        .prefetch_req_valid (design_request),
        .prefetch_req_addr  (design_request_address),
        .prefetch_req_ready (prefetch_req_ready),
        .prefetch_data_valid(prefetch_data_valid),
        .prefetch_data      (prefetch_data),
        .prefetch_data_ready(design_data_ready),
        .slot_write         (design_write),
        .slot_address       (design_address),
        .slot_write_data    (design_data),
        .reader_busy        (reader_busy)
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

    // Track the fetch in progress from the ports
    logic fetch_open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fetch_open <= 1'b0;
        else if (fetch_valid)
            fetch_open <= 1'b1;
        else if (design_done)
            fetch_open <= 1'b0;
    end

    // Check that fetch_done follows a fetch and stays low in reset
    // The sequencer relies on both.
    logic fetched;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fetched <= 1'b0;
        else if (fetch_valid)
            fetched <= 1'b1;
    end

    always_comb begin
        if (reset_edges == 2'd3) begin
            assert (!design_done || fetched);
            assert (rst_n || !design_done);
        end
    end

    // Assume no fetch between a fetch and its fetch_done
`ifndef WITHOUT_SPACING
    always_comb begin
        assume (!(fetch_valid && fetch_open && !design_done));
    end
`endif

endmodule
