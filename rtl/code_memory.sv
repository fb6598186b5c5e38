// Code memory

module code_memory (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         slot_write,
    input  logic [8:0]   slot_address,
    input  logic [255:0] slot_write_data,
    input  logic         slot_read,
    input  logic [8:0]   slot_read_address,
    output logic [255:0] slot_read_data
);

    logic         enable;
    logic         write;
    logic [8:0]   address;
    logic [255:0] macro_data;
    logic         read_pending;

    // Give the read port priority
    assign enable = slot_read | slot_write;
    assign write = slot_write & ~slot_read;
    assign address = slot_read ? slot_read_address : slot_address;

    // Place four macros side by side
    for (genvar m = 0; m < 4; m++) begin : g_macro
        sram_512x64 u_sram (
            .clk        (clk),
            .enable     (enable),
            .write      (write),
            .address    (address),
            .write_data (slot_write_data[64*m +: 64]),
            .read_data  (macro_data[64*m +: 64])
        );
    end

    // Track the access cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= slot_read;
        end
    end

    // Capture read data at the pins
    // The enable acts through the clock gate because the macro output arrives
    // late in the cycle and must reach the flops with no logic in front. Each
    // macro has a gate of its own, so that each gated tree stays beside its
    // macro's pins.
    for (genvar m = 0; m < 4; m++) begin : g_capture
        logic capture_clk;

        clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (read_pending),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            slot_read_data[64*m +: 64] <= macro_data[64*m +: 64];
        end
    end

endmodule
