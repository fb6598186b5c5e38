// Reset synchronizer

module reset_synchronizer (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_n_out
);

    // Leave these flops without reset, because assertion and release must both pass through them at clk edges.
    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk) begin
        first_stage <= rst_n_in;
        second_stage <= first_stage;
    end

    // Bypass in scan mode
    assign rst_n_out = scan_mode ? rst_n_in : second_stage;

endmodule
