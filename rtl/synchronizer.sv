// Two-flop synchronizer

module synchronizer #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_mode,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] first_stage;
    logic [WIDTH-1:0] second_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= '0;
            second_stage <= '0;
        end else begin
            first_stage <= data_in;
            second_stage <= first_stage;
        end
    end

    // Bypass in scan mode
    assign data_out = scan_mode ? data_in : second_stage;

endmodule
