// Partition status register against its mutant

module status_register (
    input  logic       clk,
    input  logic       reset_request_n,
    input  logic [1:0] data_in
);

    // Release and assert reset at clock edges through a reset stage
    logic rst_n;

    reset_stage u_reset_stage (
        .clk      (clk),
        .rst_n_in (reset_request_n),
        .scan_mode(1'b0),
        .rst_n_out(rst_n)
    );

    logic [1:0] design_out;
    logic [1:0] mutant_out;

    pipeline_register #(
        .WIDTH(2)
    ) u_design (
        .clk     (clk),
        .rst_n   (rst_n),
        .data_in (data_in),
        .data_out(design_out)
    );

    status_register_mutant #(
        .WIDTH(2)
    ) u_mutant (
        .clk     (clk),
        .rst_n   (rst_n),
        .data_in (data_in),
        .data_out(mutant_out)
    );

    // Hold reset for three clock edges at the start
    // The reset stage has no reset itself, so it settles at the first edge.
    logic [1:0] reset_edges = 2'd0;

    always_ff @(posedge clk) begin
        if (reset_edges != 2'd3)
            reset_edges <= reset_edges + 2'd1;
    end

    always_comb begin
        if (reset_edges != 2'd3)
            assume (!reset_request_n);
    end

    // Assume wr_idle and fetch_done low while the partition is in reset
    // Both are registers that the partition clears, and its reset follows the same number of
    // stages as the top's.
`ifndef WITHOUT_QUIET_RESET
    always_comb begin
        if (!rst_n)
            assume (data_in == 2'd0);
    end
`endif

    // Compare the output while the sequencer is out of reset
    always_comb begin
        if (rst_n && reset_edges == 2'd3)
            assert (mutant_out == design_out);
    end

endmodule
