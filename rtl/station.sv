// Skid station

module station #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             push;
    logic             main_load;
    logic             skid_load;
    logic             skid_valid_next;

    assign push = in_valid & in_ready;
    assign main_load = ~out_valid | out_ready;
    assign skid_load = push & ~main_load;
    assign skid_valid_next = main_load ? 1'b0 : (skid_valid | push);

    // Track occupancy
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            if (main_load) begin
                out_valid <= skid_valid | push;
            end
            skid_valid <= skid_valid_next;
            in_ready <= ~skid_valid_next;
        end
    end

    // Load the data banks
    logic main_enable;

    assign main_enable = main_load & (skid_valid | push);

    if (WIDTH >= 16) begin : gen_gated
        logic main_clk;
        logic skid_clk;

        clock_gate u_main_gate (
            .clk        (clk),
            .enable     (main_enable),
            .test_enable(scan_en),
            .gated_clk  (main_clk)
        );

        clock_gate u_skid_gate (
            .clk        (clk),
            .enable     (skid_load),
            .test_enable(scan_en),
            .gated_clk  (skid_clk)
        );

        always_ff @(posedge main_clk or negedge rst_n) begin
            if (!rst_n) begin
                out_data <= '0;
            end else begin
                out_data <= skid_valid ? skid_data : in_data;
            end
        end

        always_ff @(posedge skid_clk or negedge rst_n) begin
            if (!rst_n) begin
                skid_data <= '0;
            end else begin
                skid_data <= in_data;
            end
        end
    end else begin : gen_enabled
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                out_data <= '0;
            end else if (main_enable) begin
                out_data <= skid_valid ? skid_data : in_data;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                skid_data <= '0;
            end else if (skid_load) begin
                skid_data <= in_data;
            end
        end
    end

endmodule
