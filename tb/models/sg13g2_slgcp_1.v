// Simulation model of the sg13g2_slgcp_1 kit cell for Verilator and Icarus

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latch;

    // Open the latch while CLK is low
    always_latch begin
        if (!CLK)
            enable_latch = GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
