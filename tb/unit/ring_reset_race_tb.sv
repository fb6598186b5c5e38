// Register ring node: a clk reset that races a ring access
//
// Checks the rule of the Bedstraw-BPF interface, section "Reset of one domain
// during a ring access": if the clk domain is in reset at any time while the
// node's request is raised, the reply has status [1] and [0] set and byte 2 at
// 0, and the access completes whole after the reset ends.
//
// The node runs alone. Its clk-domain reset is the distributed reset, driven
// directly at clk edges for the specification's minimum of 8 cycles. For each
// access kind (a write of UNIT_LENGTH_LO, a read of ID, a clear of
// REFUSED_PIXELS) the reset enters 0 to 99 clk cycles after the request's last
// byte, which moves it from before the request through the clk-side access,
// the acknowledge and the reply. 25 and 120 MHz slide against each other, so
// the offsets also cover the phases of the two clocks.
//
// The bench reads two signals of the node: its request, which the rule names,
// and the clk-side access strobe, to see that the access is performed after
// the reset. Everything else is judged at the node's ports.
//
// Checks, for every offset:
// - one well-formed reply (header and address copied, status [0] set,
//   status [7:2] at 0);
// - status [1] set exactly when byte 2 is 0 (the values written and read
//   here are never 0);
// - with the reset during the raised request: status [1] set, and a clk-side
//   access after the reset has ended; for the write, UNIT_LENGTH_LO holds the
//   written value once the node is idle again; for the clear, the counter was
//   cleared after the reset;
// - a request taken while the node sees the reset: status [1] and no access;
// - without a reset overlap and with status [1] clear, the write's value or
//   the register's reset value, the latter only when the reset entered after
//   the request fell;
// - status [1] for a reset that entered after the request fell: the access
//   performed again after the reset.
//
// The last line is RING RACE PASS or RING RACE FAIL.

`timescale 1ns / 1ps

module ring_reset_race_tb;

    localparam real CLK_HALF = 8.333 / 2.0;
    localparam real RING_HALF = 40.0 / 2.0;
    localparam int OFFSETS = 100;
    localparam int RESET_CYCLES = 8;
    localparam int REPLY_TIMEOUT = 200;

    logic       clk = 1'b0;
    logic       ring_clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       ring_rst_n = 1'b0;
    logic       ring_in_valid = 1'b0;
    logic [7:0] ring_in_data = 8'd0;
    logic       ring_out_valid;
    logic [7:0] ring_out_data;
    logic [15:0] unit_length;
    logic [19:0] transition_length;
    logic [23:0] coded_base;
    logic [23:0] residual_base;
    logic       pixel_refused = 1'b0;

    always #(CLK_HALF) clk = ~clk;
    always #(RING_HALF) ring_clk = ~ring_clk;

    register_ring u_node (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_mode        (1'b0),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data),
        .unit_length      (unit_length),
        .transition_length(transition_length),
        .coded_base       (coded_base),
        .residual_base    (residual_base),
        .status           (5'h0A),
        .late_reset       (1'b0),
        .format_error     (1'b0),
        .pixel_refused    (pixel_refused)
    );

    int errors = 0;
    int checked = 0;
    int raced_count [3];
    int repeated_count [3];

    task automatic report(input string message);
        errors++;
        if (errors <= 30)
            $display("ERROR %0t: %s", $time, message);
    endtask

    // Reply bytes
    logic [31:0] reply_shift = '0;
    int          reply_bytes = 0;

    always @(posedge ring_clk) begin
        if (ring_out_valid) begin
            reply_shift <= {reply_shift[23:0], ring_out_data};
            reply_bytes <= reply_bytes + 1;
        end
    end

    // Overlap of the raised request with the clk reset, and clk-side accesses
    // after the reset ends
    bit  in_reset = 1'b0;
    bit  overlap = 1'b0;
    bit  reset_ended = 1'b0;
    bit  request_fell = 1'b0;
    bit  entered_after_fall = 1'b0;
    int  accesses_after = 0;
    int  last_count = 0;
    bit  cleared_after = 1'b0;

    always @(posedge clk or negedge clk) begin
        if (u_node.request && !rst_n)
            overlap = 1'b1;
    end

    always @(posedge clk) begin
        if (rst_n && reset_ended && u_node.access)
            accesses_after++;
        // With a refusal in every cycle the counter climbs by 1 a cycle from
        // the reset. A value below the last one is a clear.
        if (rst_n && reset_ended) begin
            if (int'(u_node.refused_pixels) < last_count)
                cleared_after = 1'b1;
            last_count = int'(u_node.refused_pixels);
        end
    end

    bit  request_rose = 1'b0;

    always @(posedge u_node.request) begin
        request_rose = 1'b1;
    end

    always @(negedge u_node.request) begin
        request_fell = 1'b1;
    end

    // Send one byte per ring_clk cycle
    task automatic send_packet(input logic [31:0] packet);
        for (int index = 0; index < 4; index++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = packet[31 - 8 * index -: 8];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
    endtask

    // Reset the clk domain for RESET_CYCLES cycles, changing at clk edges as
    // the distributed reset does
    task automatic clk_reset();
        @(posedge clk);
        #0.1;
        rst_n = 1'b0;
        in_reset = 1'b1;
        if (request_fell)
            entered_after_fall = 1'b1;
        repeat (RESET_CYCLES) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        in_reset = 1'b0;
        last_count = 0;
        reset_ended = 1'b1;
    endtask

    // Wait until the node is idle and sees the clk domain ready
    task automatic settle();
        repeat (12) @(posedge ring_clk);
    endtask

    // One access with a reset offset clk cycles after the last byte
    task automatic race(input int kind, input int offset);
        logic [31:0] request;
        logic [7:0]  expected;
        logic [31:0] reply;
        int          waited;

        case (kind)
            0: begin
                expected = 8'h55 + 8'(offset);
                request = {8'hC0, 8'h02, expected, 8'h00};
            end
            1: begin
                expected = 8'hB7;
                request = {8'h80, 8'h00, 8'h00, 8'h00};
            end
            default: begin
                // The clear ignores its data, which the reply copies
                expected = 8'hA5;
                request = {8'hC0, 8'h12, expected, 8'h00};
            end
        endcase

        // Start from the register file's reset values
        clk_reset();
        settle();
        pixel_refused = kind == 2;
        repeat (30) @(posedge clk);
        overlap = 1'b0;
        reset_ended = 1'b0;
        request_rose = 1'b0;
        request_fell = 1'b0;
        entered_after_fall = 1'b0;
        accesses_after = 0;
        cleared_after = 1'b0;
        reply_bytes = 0;

        send_packet(request);
        fork
            begin
                repeat (offset) @(posedge clk);
                clk_reset();
            end
            begin
                waited = 0;
                while (reply_bytes < 4 && waited < REPLY_TIMEOUT) begin
                    @(posedge ring_clk);
                    waited++;
                end
            end
        join
        settle();
        repeat (4) @(posedge clk);
        reply = reply_shift;
        checked++;

        if (reply_bytes != 4) begin
            report($sformatf("kind %0d offset %0d: %0d reply bytes", kind, offset, reply_bytes));
            return;
        end
        if (reply[31:24] != {1'b0, request[30:24]} || reply[23:16] != request[23:16])
            report($sformatf("kind %0d offset %0d: reply %08h does not copy request %08h",
                             kind, offset, reply, request));
        if (reply[7:0] != 8'h01 && reply[7:0] != 8'h03)
            report($sformatf("kind %0d offset %0d: reply status %02h", kind, offset, reply[7:0]));
        if (reply[1] != (reply[15:8] == 8'h00))
            report($sformatf("kind %0d offset %0d: reply %08h, status [1] and byte 2 disagree",
                             kind, offset, reply));

        if (overlap) begin
            raced_count[kind]++;
            if (reply[7:0] != 8'h03 || reply[15:8] != 8'h00)
                report($sformatf("kind %0d offset %0d: reset while the request was raised, reply %08h",
                                 kind, offset, reply));
            if (accesses_after == 0)
                report($sformatf("kind %0d offset %0d: reset while the request was raised, no access after it",
                                 kind, offset));
            if (kind == 0 && unit_length[7:0] != expected)
                report($sformatf("kind %0d offset %0d: UNIT_LENGTH_LO %02h after the race, wrote %02h",
                                 kind, offset, unit_length[7:0], expected));
            if (kind == 2 && !cleared_after)
                report($sformatf("kind %0d offset %0d: counter not cleared after the reset", kind, offset));
        end else if (!request_rose) begin
            // Taken while the node saw the reset: answered at once, no access
            if (reply[7:0] != 8'h03 || accesses_after != 0)
                report($sformatf("kind %0d offset %0d: no request raised, reply %08h, %0d accesses",
                                 kind, offset, reply, accesses_after));
            if (kind == 0 && unit_length[7:0] != 8'hE0)
                report($sformatf("kind %0d offset %0d: UNIT_LENGTH_LO %02h with no request raised",
                                 kind, offset, unit_length[7:0]));
        end else if (reply[7:0] == 8'h01) begin
            if (reply[15:8] != expected)
                report($sformatf("kind %0d offset %0d: reply %08h, expected byte 2 %02h",
                                 kind, offset, reply, expected));
            if (kind == 0 && unit_length[7:0] != expected
                && !(unit_length[7:0] == 8'hE0 && entered_after_fall))
                report($sformatf("kind %0d offset %0d: UNIT_LENGTH_LO %02h after reply %08h",
                                 kind, offset, unit_length[7:0], reply));
        end else begin
            // Status [1] without an overlap: a reset seen after the request
            // fell. The access is then performed again after it.
            repeated_count[kind]++;
            if (accesses_after == 0)
                report($sformatf("kind %0d offset %0d: status [1] with no access after the reset",
                                 kind, offset));
            if (kind == 0 && unit_length[7:0] != expected)
                report($sformatf("kind %0d offset %0d: UNIT_LENGTH_LO %02h after reply %08h",
                                 kind, offset, unit_length[7:0], reply));
        end
    endtask

    // Watchdog
    initial begin
        #(5_000_000.0);
        $display("ERROR watchdog");
        $display("RING RACE FAIL");
        $finish;
    end

    initial begin
        repeat (6) @(posedge ring_clk);
        ring_rst_n = 1'b1;
        rst_n = 1'b1;
        for (int kind = 0; kind < 3; kind++)
            for (int offset = 0; offset < OFFSETS; offset++)
                race(kind, offset);
        for (int kind = 0; kind < 3; kind++)
            $display("kind %0d: %0d offsets, %0d with the reset during the raised request, %0d answered with status [1] after it",
                     kind, OFFSETS, raced_count[kind], repeated_count[kind]);
        // The sweep must reach the race at every kind
        for (int kind = 0; kind < 3; kind++)
            if (raced_count[kind] < 10)
                report($sformatf("kind %0d: only %0d offsets raced the request", kind, raced_count[kind]));
        $display("%0d accesses checked, %0d errors", checked, errors);
        if (errors == 0)
            $display("RING RACE PASS");
        else
            $display("RING RACE FAIL");
        $finish;
    end

endmodule
