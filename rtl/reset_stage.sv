// Reset distribution stage

module reset_stage (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic stage;

    always_ff @(posedge clk) begin
        stage <= rst_n_in;
    end

    // Bypass in scan mode
    assign rst_n_out = scan_mode ? rst_n_in : stage;

endmodule
