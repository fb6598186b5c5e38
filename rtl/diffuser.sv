// Diffuser lane

module diffuser (
    input  logic       clk,
    input  logic       load,
    input  logic [7:0] pixel,
    input  logic [1:0] residual,
    input  logic       step,
    input  logic       line_start,
    input  logic [1:0] line_error,
    output logic [5:0] code,
    output logic       residual_out,
    output logic [1:0] error
);

    logic [8:0] partial_sum;
    logic [1:0] carried_error;
    logic [8:0] sum;
    logic [7:0] saturated;
    logic [1:0] remainder;

    // Add the residual ahead of the error loop
    always_ff @(posedge clk) begin
        if (load) begin
            partial_sum <= 9'(pixel) + 9'(residual);
        end
    end

    // Add the previous error and saturate
    assign carried_error = line_start ? line_error : error;
    assign sum = partial_sum + 9'(carried_error);
    assign saturated = sum[8] ? 8'hff : sum[7:0];
    assign remainder = saturated[1:0];

    // Split the remainder
    always_ff @(posedge clk) begin
        if (step) begin
            code <= saturated[7:2];
            residual_out <= remainder[1];
            error <= {remainder[1] & remainder[0], remainder[1] ^ remainder[0]};
        end
    end

endmodule
