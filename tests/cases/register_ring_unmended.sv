// Bad input of make ring-race-bad: rtl/register_ring.sv as it stood at commit
// 90a2c1a, copied with 'git show 90a2c1a:rtl/register_ring.sv'. The node ends
// an access at the first edge that sees the acknowledge, so a clk reset that
// enters between the acknowledge and that edge is answered with status 0x01.

// Register ring node and register file

module register_ring (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    output logic [15:0] unit_length,
    output logic [19:0] transition_length,
    output logic [23:0] coded_base,
    output logic [23:0] residual_base,

    input  logic [4:0]  status,
    input  logic        late_reset,
    input  logic        format_error,
    input  logic        pixel_refused
);

    localparam logic [7:0] ID_VALUE = 8'hB7;

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] HANDSHAKE = 2'd1;
    localparam logic [1:0] REPLY = 2'd2;

    // Synchronize the handshake
    logic       request;
    logic       request_seen;
    logic       acknowledge;
    logic       acknowledge_seen;
    logic       clk_ready;
    logic       clk_ready_seen;
    logic [6:0] request_header;
    logic [7:0] request_address;
    logic [7:0] request_data;
    logic [7:0] read_data_hold;

    synchronizer u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_mode(scan_mode),
        .data_in  (request),
        .data_out (request_seen)
    );

    synchronizer u_acknowledge_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .scan_mode(scan_mode),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    synchronizer u_clk_ready_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .scan_mode(scan_mode),
        .data_in  (clk_ready),
        .data_out (clk_ready_seen)
    );

    // Decode the incoming byte
    logic [1:0] in_count;
    logic       in_consume;
    logic       in_byte_first;
    logic       in_request;
    logic       in_for_node;
    logic       take_packet;
    logic       packet_taken;
    logic       packet_complete;
    logic [1:0] state;

    assign in_byte_first = in_count == 2'd0;
    assign in_request = ring_in_data[7];
    assign in_for_node = in_request && (ring_in_data[3:0] == 4'd0);
    assign take_packet = ring_in_valid && in_byte_first && in_for_node && (state == IDLE);
    assign packet_complete = ring_in_valid && (in_count == 2'd3) && packet_taken;

    // Count bytes of each packet
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            in_count <= 2'd0;
            in_consume <= 1'b0;
            packet_taken <= 1'b0;
        end else if (ring_in_valid) begin
            in_count <= in_count + 2'd1;
            if (in_byte_first) begin
                in_consume <= in_for_node;
                packet_taken <= take_packet;
            end
        end
    end

    // Hold the request
    // Give these registers no reset and load them only while the node is idle. An access
    // that the clk side has already seen then completes whole across a reset of either side.
    always_ff @(posedge ring_clk) begin
        if (take_packet) begin
            request_header <= ring_in_data[6:0];
        end
        if (ring_in_valid && packet_taken && (in_count == 2'd1)) begin
            request_address <= ring_in_data;
        end
        if (ring_in_valid && packet_taken && (in_count == 2'd2)) begin
            request_data <= ring_in_data;
        end
    end

    // Decode the address
    logic request_write;
    logic address_mapped;
    logic address_read_only;
    logic access_error;

    assign request_write = request_header[6];

    always_comb begin
        case (request_address)
            8'h00, 8'h01: begin
                address_mapped = 1'b1;
                address_read_only = 1'b1;
            end
            8'h02, 8'h03, 8'h04, 8'h05, 8'h06,
            8'h08, 8'h09, 8'h0A,
            8'h0C, 8'h0D, 8'h0E,
            8'h10, 8'h11, 8'h12: begin
                address_mapped = 1'b1;
                address_read_only = 1'b0;
            end
            default: begin
                address_mapped = 1'b0;
                address_read_only = 1'b0;
            end
        endcase
    end

    assign access_error = ~address_mapped | (request_write & address_read_only);

    // Sequence the access
    logic       reset_seen;
    logic [1:0] reply_count;
    logic [6:0] reply_header;
    logic [7:0] reply_address;
    logic [7:0] reply_data;
    logic [2:0] reply_status;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            state <= IDLE;
            request <= 1'b0;
            reset_seen <= 1'b0;
            reply_count <= 2'd0;
            reply_header <= 7'd0;
            reply_address <= 8'd0;
            reply_data <= 8'd0;
            reply_status <= 3'd0;
        end else begin
            case (state)
                IDLE: begin
                    reset_seen <= 1'b0;
                    if (packet_complete) begin
                        reply_header <= request_header;
                        reply_address <= request_address;
                        if (clk_ready_seen) begin
                            state <= HANDSHAKE;
                        end else begin
                            state <= REPLY;
                            reply_data <= 8'd0;
                            reply_status <= {access_error, 2'b11};
                        end
                    end
                end
                HANDSHAKE: begin
                    if (request && !clk_ready_seen) begin
                        reset_seen <= 1'b1;
                    end

                    // Wait for the previous acknowledge to fall before raising a request
                    if (!request && !acknowledge_seen) begin
                        request <= 1'b1;
                    end

                    if (request && acknowledge_seen) begin
                        request <= 1'b0;
                        state <= REPLY;
                        reply_status <= {access_error, reset_seen | ~clk_ready_seen, 1'b1};
                        if (access_error || reset_seen || !clk_ready_seen) begin
                            reply_data <= 8'd0;
                        end else if (request_write) begin
                            reply_data <= request_data;
                        end else begin
                            reply_data <= read_data_hold;
                        end
                    end
                end
                default: begin
                    reply_count <= reply_count + 2'd1;
                    if (reply_count == 2'd3) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Drive the ring output
    logic [7:0] forward_data;
    logic [7:0] reply_byte;
    logic       forward;

    assign forward = ring_in_valid && (in_byte_first ? !in_for_node : !in_consume);
    assign forward_data = (in_byte_first && in_request) ? {ring_in_data[7:4], ring_in_data[3:0] - 4'd1} : ring_in_data;

    always_comb begin
        case (reply_count)
            2'd0: reply_byte = {1'b0, reply_header};
            2'd1: reply_byte = reply_address;
            2'd2: reply_byte = reply_data;
            default: reply_byte = {5'd0, reply_status};
        endcase
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 8'd0;
        end else begin
            ring_out_valid <= (state == REPLY) | forward;
            if (state == REPLY) begin
                ring_out_data <= reply_byte;
            end else if (forward) begin
                ring_out_data <= forward_data;
            end
        end
    end

    // Acknowledge on the clk side
    logic access;

    assign access = request_seen & ~acknowledge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clk_ready <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            clk_ready <= 1'b1;
            acknowledge <= request_seen;
        end
    end

    // Write the register file
    logic       register_write;
    logic [7:0] unit_length_low;
    logic [7:0] unit_length_high;
    logic [7:0] transition_0;
    logic [7:0] transition_1;
    logic [3:0] transition_2;
    logic [7:0] coded_base_0;
    logic [7:0] coded_base_1;
    logic [7:0] coded_base_2;
    logic [7:0] residual_base_0;
    logic [7:0] residual_base_1;
    logic [7:0] residual_base_2;
    logic [7:0] format_errors;
    logic [7:0] late_resets;
    logic [7:0] refused_pixels;
    logic       clear_format_errors;
    logic       clear_late_resets;
    logic       clear_refused_pixels;

    assign register_write = access & request_write;
    assign clear_format_errors = register_write && (request_address == 8'h10);
    assign clear_late_resets = register_write && (request_address == 8'h11);
    assign clear_refused_pixels = register_write && (request_address == 8'h12);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unit_length_low <= 8'hE0;
            unit_length_high <= 8'h24;
            transition_0 <= 8'h40;
            transition_1 <= 8'h19;
            transition_2 <= 4'h1;
            coded_base_0 <= 8'h00;
            coded_base_1 <= 8'h00;
            coded_base_2 <= 8'h00;
            residual_base_0 <= 8'h00;
            residual_base_1 <= 8'h00;
            residual_base_2 <= 8'h04;
        end else if (register_write) begin
            case (request_address)
                8'h02: unit_length_low <= request_data;
                8'h03: unit_length_high <= request_data;
                8'h04: transition_0 <= request_data;
                8'h05: transition_1 <= request_data;
                8'h06: transition_2 <= request_data[3:0];
                8'h08: coded_base_0 <= request_data;
                8'h09: coded_base_1 <= request_data;
                8'h0A: coded_base_2 <= request_data;
                8'h0C: residual_base_0 <= request_data;
                8'h0D: residual_base_1 <= request_data;
                8'h0E: residual_base_2 <= request_data;
                default: ;
            endcase
        end
    end

    assign unit_length = {unit_length_high, unit_length_low};
    assign transition_length = {transition_2, transition_1, transition_0};
    assign coded_base = {coded_base_2, coded_base_1, coded_base_0};
    assign residual_base = {residual_base_2, residual_base_1, residual_base_0};

    // Count events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            format_errors <= 8'd0;
            late_resets <= 8'd0;
            refused_pixels <= 8'd0;
        end else begin
            if (clear_format_errors) begin
                format_errors <= {7'd0, format_error};
            end else if (format_error && (format_errors != 8'hFF)) begin
                format_errors <= format_errors + 8'd1;
            end

            if (clear_late_resets) begin
                late_resets <= {7'd0, late_reset};
            end else if (late_reset && (late_resets != 8'hFF)) begin
                late_resets <= late_resets + 8'd1;
            end

            if (clear_refused_pixels) begin
                refused_pixels <= {7'd0, pixel_refused};
            end else if (pixel_refused && (refused_pixels != 8'hFF)) begin
                refused_pixels <= refused_pixels + 8'd1;
            end
        end
    end

    // Select read data
    logic [7:0] read_value;

    always_comb begin
        case (request_address)
            8'h00: read_value = ID_VALUE;
            8'h01: read_value = {3'd0, status};
            8'h02: read_value = unit_length_low;
            8'h03: read_value = unit_length_high;
            8'h04: read_value = transition_0;
            8'h05: read_value = transition_1;
            8'h06: read_value = {4'd0, transition_2};
            8'h08: read_value = coded_base_0;
            8'h09: read_value = coded_base_1;
            8'h0A: read_value = coded_base_2;
            8'h0C: read_value = residual_base_0;
            8'h0D: read_value = residual_base_1;
            8'h0E: read_value = residual_base_2;
            8'h10: read_value = format_errors;
            8'h11: read_value = late_resets;
            8'h12: read_value = refused_pixels;
            default: read_value = 8'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (access) begin
            read_data_hold <= read_value;
        end
    end

endmodule
