// Reset X check of bpf_top

`timescale 1ns / 1ps

module reset_xcheck_tb;

    localparam real CLOCK_PERIOD = 8.333;
    localparam real RING_PERIOD = 40.0;
    localparam int RESET_CYCLES = 8;
    localparam int RING_RESET_CYCLES = 4;
    localparam int RUN_CYCLES = 400;

    logic         clk = 0;
    logic         rst_n = 0;
    logic         ring_clk = 0;
    logic         ring_rst_n = 0;
    logic         vid_valid = 0;
    logic         vid_ready;
    logic [23:0]  vid_data = 0;
    logic         vid_sof = 0;
    logic         vid_eol = 0;
    logic         fm_rd_req_valid;
    logic         fm_rd_req_ready = 1;
    logic [23:0]  fm_rd_req_addr;
    logic         fm_rd_data_valid = 0;
    logic         fm_rd_data_ready;
    logic [127:0] fm_rd_data = 0;
    logic         fm_wr_valid;
    logic         fm_wr_ready = 1;
    logic [23:0]  fm_wr_addr;
    logic [127:0] fm_wr_data;
    logic         dmd_valid;
    logic [159:0] dmd_data;
    logic [9:0]   dmd_row_addr;
    logic [2:0]   dmd_segment;
    logic [3:0]   dmd_block_sel;
    logic         dmd_reset_valid;
    logic [3:0]   dmd_reset_block;
    logic         dmd_load_start;
    logic [1:0]   dmd_color;
    logic         dmd_dark;
`ifdef UNDRIVEN_RING_INPUT
    // Leave the ring input floating
    wire          ring_in_valid;
`else
    logic         ring_in_valid = 0;
`endif
    logic [7:0]   ring_in_data = 0;
    logic         ring_out_valid;
    logic [7:0]   ring_out_data;
    logic         scan_en = 0;
    logic         scan_mode = 0;
    logic [18:0]  scan_in = 0;
    logic [18:0]  scan_out;

    bpf_top dut (.*);

    always #(CLOCK_PERIOD / 2) clk = ~clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    // Group the control outputs by clock
    wire [13:0] clk_controls = {vid_ready, fm_rd_req_valid, fm_rd_data_ready, fm_wr_valid, dmd_valid,
                                dmd_reset_valid, dmd_reset_block, dmd_load_start, dmd_color, dmd_dark};
    string clk_names = "vid_ready fm_rd_req_valid fm_rd_data_ready fm_wr_valid dmd_valid dmd_reset_valid dmd_reset_block[3:0] dmd_load_start dmd_color[1:0] dmd_dark";

    int errors = 0;
    bit clk_checking = 0;
    bit ring_checking = 0;

    // Check at the falling edges, away from the register updates
    always @(negedge clk) begin
        if (clk_checking && $isunknown(clk_controls)) begin
            errors++;
            if (errors <= 10)
                $display("ERROR %t: unknown clk control output %b (%s)", $time, clk_controls, clk_names);
        end
    end

    always @(negedge ring_clk) begin
        if (ring_checking && $isunknown(ring_out_valid)) begin
            errors++;
            if (errors <= 10)
                $display("ERROR %t: ring_out_valid is %b", $time, ring_out_valid);
        end
    end

    // Hold each reset for its minimum length
    initial begin
        $timeformat(-9, 1, " ns", 0);
        $display("xcheck: rst_n low for %0d clk cycles, ring_rst_n low for %0d ring_clk cycles", RESET_CYCLES, RING_RESET_CYCLES);
        fork
            begin
                repeat (RESET_CYCLES) @(posedge clk);
                @(negedge clk);
                rst_n = 1;
                clk_checking = 1;
                $display("xcheck: rst_n released at %t", $time);
            end
            begin
                repeat (RING_RESET_CYCLES) @(posedge ring_clk);
                @(negedge ring_clk);
                ring_rst_n = 1;
                ring_checking = 1;
                $display("xcheck: ring_rst_n released at %t", $time);
            end
        join

        // Run with idle inputs
        repeat (RUN_CYCLES) @(posedge clk);
        $display("xcheck: ran %0d clk cycles after reset", RUN_CYCLES);
        if (errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL: %0d checks saw an unknown control output", errors);
        $finish;
    end

endmodule
