// Port assertions

module port_checker (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         scan_mode,

    input  logic         vid_valid,
    input  logic         vid_ready,
    input  logic [23:0]  vid_data,
    input  logic         vid_sof,
    input  logic         vid_eol,

    input  logic         fm_rd_req_valid,
    input  logic         fm_rd_req_ready,
    input  logic [23:0]  fm_rd_req_addr,
    input  logic         fm_rd_data_valid,
    input  logic         fm_rd_data_ready,
    input  logic         fm_wr_valid,
    input  logic         fm_wr_ready,
    input  logic [23:0]  fm_wr_addr,
    input  logic [127:0] fm_wr_data,

    input  logic         dmd_valid,
    input  logic         dmd_reset_valid,
    input  logic [3:0]   dmd_reset_block,
    input  logic         dmd_load_start,
    input  logic         ring_out_valid
);

    int errors = 0;

    task automatic report(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %0t port: %s", $time, message);
    endtask

    // Reset as the logic behind the ports sees it
    // A reset is taken through a synchronizer and two stages, so the ports are checked from the
    // fifth clk edge after rst_n is sampled low until the fourth edge after it is sampled high.
    // In scan_mode rst_n reaches the logic directly.
    logic [5:0] rst_history = '1;
    logic [3:0] ring_rst_history = '1;
    logic       in_reset;
    logic       near_reset;
    logic       in_ring_reset;

    always @(posedge clk)
        rst_history <= {rst_history[4:0], rst_n};

    always @(posedge ring_clk)
        ring_rst_history <= {ring_rst_history[2:0], ring_rst_n};

    assign in_reset = scan_mode ? !rst_n : !rst_history[4];
    assign near_reset = !rst_n || rst_history != 6'h3F;
    assign in_ring_reset = !ring_rst_history[2];

    // No transfer while in reset
    assert property (@(posedge clk) in_reset |-> !vid_ready)
        else report("vid_ready high in reset");
    assert property (@(posedge clk) in_reset |-> !fm_rd_req_valid)
        else report("fm_rd_req_valid high in reset");
    assert property (@(posedge clk) in_reset |-> !fm_rd_data_ready)
        else report("fm_rd_data_ready high in reset");
    assert property (@(posedge clk) in_reset |-> !fm_wr_valid)
        else report("fm_wr_valid high in reset");
    assert property (@(posedge clk) in_reset |-> !dmd_valid && !dmd_reset_valid && !dmd_load_start)
        else report("DMD output active in reset");
    assert property (@(posedge ring_clk) in_ring_reset |-> !ring_out_valid)
        else report("ring_out_valid high in reset");

    // Read data always taken out of reset
    assert property (@(posedge clk) !near_reset |-> fm_rd_data_ready)
        else report("fm_rd_data_ready low out of reset");

    // Requests held until taken
    assert property (@(posedge clk) disable iff (near_reset)
                     fm_rd_req_valid && !fm_rd_req_ready |=> fm_rd_req_valid && $stable(fm_rd_req_addr))
        else report("read request changed before it was taken");
    assert property (@(posedge clk) disable iff (near_reset)
                     fm_wr_valid && !fm_wr_ready |=> fm_wr_valid && $stable(fm_wr_addr) && $stable(fm_wr_data))
        else report("write changed before it was taken");

    // Bench side holds its own offers
    assert property (@(posedge clk) disable iff (near_reset)
                     vid_valid && !vid_ready |=> vid_valid && $stable({vid_data, vid_sof, vid_eol}))
        else report("video source changed a pixel before it was taken");

    // No load and no read soon after reset
    // Reset clears both complete flags, and a buffer can be complete again only after a whole
    // frame, so the first 240 cycles out of reset carry no load request and no read request.
    int since_reset = 0;

    always @(posedge clk) begin
        if (in_reset)
            since_reset <= 0;
        else if (since_reset < 240)
            since_reset <= since_reset + 1;
    end

    assert property (@(posedge clk) !in_reset && since_reset < 240 |-> !dmd_load_start && !fm_rd_req_valid)
        else report("load or read request within 240 cycles after reset");

    // One cycle per block reset
    assert property (@(posedge clk) disable iff (near_reset)
                     dmd_reset_valid |=> !dmd_reset_valid || dmd_reset_block != $past(dmd_reset_block))
        else report("block reset held for two cycles");

endmodule
