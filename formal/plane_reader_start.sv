// Plane reader start against its mutant

module plane_reader_start (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         load_valid,
    input  logic         load_slot,
    input  logic [2:0]   load_plane,
    input  logic [255:0] slot_read_data
);

    logic        design_valid;
    logic [39:0] design_data;
    logic        design_read;
    logic [8:0]  design_address;
    logic        design_busy;
    logic        mutant_valid;
    logic [39:0] mutant_data;
    logic        mutant_read;
    logic [8:0]  mutant_address;
    logic        mutant_busy;

    plane_reader u_design (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .load_valid       (load_valid),
        .load_slot        (load_slot),
        .load_plane       (load_plane),
        .plane_valid      (design_valid),
        .plane_data       (design_data),
        .slot_read        (design_read),
        .slot_read_address(design_address),
        .slot_read_data   (slot_read_data),
        .reader_busy      (design_busy)
    );

    plane_reader_start_mutant u_mutant (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .load_valid       (load_valid),
        .load_slot        (load_slot),
        .load_plane       (load_plane),
        .plane_valid      (mutant_valid),
        .plane_data       (mutant_data),
        .slot_read        (mutant_read),
        .slot_read_address(mutant_address),
        .slot_read_data   (slot_read_data),
        .reader_busy      (mutant_busy)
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

    // Load only the planes 0 to 5
    // A plane index of 6 or 7 selects past the 6-bit codes, which the proof reads as a free value.
    always_comb begin
        assume (!load_valid || load_plane <= 3'd5);
    end

    // Assume the load spacing that the reader asserts itself
    // A load reaches the reader only when it is idle or in the last read of a load.
`ifndef WITHOUT_SPACING
    always_comb begin
        assume (!(load_valid && design_read && design_address[7:0] != 8'd215));
    end
`endif

    // Compare every output
    always_comb begin
        assert (mutant_valid == design_valid);
        assert (mutant_data == design_data);
        assert (mutant_read == design_read);
        assert (mutant_address == design_address);
        assert (mutant_busy == design_busy);
    end

endmodule
