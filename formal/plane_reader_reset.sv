// Plane reader after a reset in a load, against its mutant

module plane_reader_reset (
    input  logic         clk,
    input  logic         reset_request_n,
    input  logic         scan_en,
    input  logic         load_valid,
    input  logic         load_slot,
    input  logic [2:0]   load_plane,
    input  logic [255:0] slot_read_data
);

    // Release and assert reset at clock edges through a reset stage
    logic rst_n;

    reset_stage u_reset_stage (
        .clk      (clk),
        .rst_n_in (reset_request_n),
        .scan_mode(1'b0),
        .rst_n_out(rst_n)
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

    plane_reader_reset_mutant u_mutant (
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
            assume (!reset_request_n);
    end

    // Toggle clk at every solver step
    clock_toggle u_clock_toggle (
        .clk(clk)
    );

    // Hold scan_en low as in functional mode
    always_comb begin
        assume (!scan_en);
    end

    // Load only the planes 0 to 5
    // A plane index of 6 or 7 selects past the 6-bit codes, which the proof reads as a free value.
    always_comb begin
        assume (!load_valid || load_plane <= 3'd5);
    end

    // Assume no load in reset
    // The partition's input register clears load_valid with the same reset.
    always_comb begin
        if (!rst_n)
            assume (!load_valid);
    end

    // Assume the load spacing that the sequencer keeps
    always_comb begin
        assume (!(load_valid && design_read && design_address[7:0] != 8'd215));
    end

    // Count cycles since reset ended
    logic [8:0] since_reset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            since_reset <= 9'd0;
        else if (since_reset != 9'd511)
            since_reset <= since_reset + 9'd1;
    end

    // Assume no load in the first 224 cycles after reset
    // Nothing is loaded before a frame buffer is complete, and reset clears both flags.
`ifndef WITHOUT_QUIET_START
    always_comb begin
        if (since_reset < 9'd224)
            assume (!load_valid);
    end
`endif

    // Note the first load after reset
    logic loaded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            loaded <= 1'b0;
        else if (load_valid)
            loaded <= 1'b1;
    end

    // Check the design idle while the mutant may still read
    always_comb begin
        if (rst_n && reset_edges == 2'd3 && since_reset < 9'd224) begin
            assert (!design_valid);
            assert (!design_read);
        end
    end

    // Compare the outputs once the mutant's read has ended
    // The plane word is compared only when valid, because the mutant holds its last word, and
    // the read address only while reading, because the mutant leaves it at the end of its read.
    always_comb begin
        if (rst_n && reset_edges == 2'd3 && since_reset >= 9'd224) begin
            assert (mutant_valid == design_valid);
            assert (!design_valid || mutant_data == design_data);
            assert (mutant_read == design_read);
            assert (!design_read || mutant_address == design_address);
            assert (mutant_busy == design_busy);
        end
    end

    // Tie the mutant's read to the count after reset so that the proof closes by induction
    always_comb begin
        if (rst_n && reset_edges == 2'd3) begin
            assert (!loaded || since_reset >= 9'd224);
            assert (u_design.plane <= 3'd5 && u_design.access_plane <= 3'd5 && u_design.capture_plane <= 3'd5);
            assert (u_mutant.plane <= 3'd5 && u_mutant.access_plane <= 3'd5 && u_mutant.capture_plane <= 3'd5);
            assert (loaded || (!u_design.slot_read && u_design.plane == 3'd0 && u_mutant.plane == 3'd0));
            assert (loaded || !u_mutant.slot_read || (since_reset <= 9'd215
                    && u_mutant.slot_read_address == 9'(since_reset)));
            assert (loaded || u_mutant.slot_read || u_mutant.slot_read_address == 9'd0
                    || (u_mutant.slot_read_address == 9'd216 && since_reset >= 9'd216));
            assert (!loaded || (u_mutant.slot_read == u_design.slot_read && u_mutant.plane == u_design.plane
                    && (!u_design.slot_read || u_mutant.slot_read_address == u_design.slot_read_address)));
        end
    end

endmodule
