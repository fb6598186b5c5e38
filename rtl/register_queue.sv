// Register queue

module register_queue #(
    parameter int WIDTH = 128,
    parameter int DEPTH = 5
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             clear,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [WIDTH-1:0] head_data,
    output logic [3:0]       count
);

    localparam logic [2:0] LAST = 3'(DEPTH - 1);

    logic [2:0]       write_pointer;
    logic [2:0]       read_pointer;
    logic [WIDTH-1:0] entry [DEPTH];

    // Move pointers and count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
        end else if (clear) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == LAST) ? 3'd0 : write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == LAST) ? 3'd0 : read_pointer + 3'd1;
            end
            count <= count + 4'(push) - 4'(pop);
        end
    end

    // Store entries
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic entry_clk;

        clock_gate u_entry_gate (
            .clk        (clk),
            .enable     (push & (write_pointer == 3'(i))),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        logic [WIDTH-1:0] value;

        always_ff @(posedge entry_clk) begin
            value <= push_data;
        end

        assign entry[i] = value;
    end

    assign head_data = entry[read_pointer];

endmodule
