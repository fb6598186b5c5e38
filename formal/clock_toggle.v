// Clock that changes at every solver step

module clock_toggle (
    input wire clk
);

    reg clk_before;

    always @($global_clock)
        clk_before <= clk;

    always @*
        assume (clk != clk_before);

endmodule
