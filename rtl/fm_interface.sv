// Frame-memory interface

module fm_interface #(
    parameter int FM_QUEUE_DEPTH = 5
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         frame_start,
    input  logic         frame_residual,

    input  logic         coded_valid,
    input  logic [14:0]  coded_address,
    input  logic [127:0] coded_data,
    output logic         coded_ready,

    input  logic         residual_write_valid,
    input  logic [2:0]   residual_write_data,
    output logic         residual_write_ready,

    output logic         residual_read_valid,
    output logic [5:0]   residual_read_data,
    input  logic         residual_read_ready,

    input  logic         prefetch_req_valid,
    input  logic [15:0]  prefetch_req_addr,
    output logic         prefetch_req_ready,
    output logic         prefetch_data_valid,
    output logic [127:0] prefetch_data,
    input  logic         prefetch_data_ready,

    output logic         fmw_valid,
    output logic         fmw_kind,
    output logic [14:0]  fmw_addr,
    output logic [127:0] fmw_data,
    input  logic         fmw_ready_seen,

    output logic         fmr_req_valid,
    output logic         fmr_req_kind,
    output logic [15:0]  fmr_req_addr,
    input  logic         fmr_req_ready_seen,

    input  logic         fmr_data_valid,
    input  logic         fmr_data_kind,
    input  logic [127:0] fmr_data,

    output logic         write_idle
);

    localparam logic [3:0] DEPTH = 4'(FM_QUEUE_DEPTH);
    localparam logic [3:0] LAST_POSITION = 4'd15;
    localparam logic [3:0] LAST_HEAD_POSITION = 4'd14;
    localparam logic [3:0] LAST_WORD = 4'd14;
    localparam logic [9:0] LAST_ROW = 10'd539;

    // Assemble residual words
    // Keep one bit per lane, since a written residual is 0 or 1 and its upper bit is
    // always 0. The assembly is a packed vector so that synthesis keeps it as plain
    // registers under their own names, not as a memory.
    logic [3:0]       write_position;
    logic [3:0]       write_word;
    logic [9:0]       write_row;
    logic [14:0][2:0] assembly;
    logic             residual_accept;
    logic             residual_complete;
    logic             hold_valid;
    logic [15:0][2:0] hold_data;
    logic [14:0]      hold_address;
    logic             hold_push;

    assign residual_write_ready = ~((write_position == LAST_POSITION) & hold_valid);
    assign residual_accept = residual_write_valid & residual_write_ready;
    assign residual_complete = residual_accept & (write_position == LAST_POSITION);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_position <= 4'd0;
            write_word <= 4'd0;
            write_row <= 10'd0;
        end else if (frame_start) begin
            write_position <= 4'd0;
            write_word <= 4'd0;
            write_row <= 10'd0;
        end else if (residual_accept) begin
            write_position <= write_position + 4'd1;
            if (residual_complete) begin
                write_word <= (write_word == LAST_WORD) ? 4'd0 : write_word + 4'd1;
                if (write_word == LAST_WORD) begin
                    write_row <= write_row + 10'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int j = 0; j < 15; j++) begin
            if (residual_accept && write_position == 4'(j)) begin
                assembly[j] <= residual_write_data;
            end
        end
    end

    // Hold the complete residual word
    logic hold_clk;

    clock_gate u_hold_gate (
        .clk        (clk),
        .enable     (residual_complete),
        .test_enable(scan_en),
        .gated_clk  (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_address <= {1'b0, write_row, write_word};
        hold_data <= {residual_write_data, assembly};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else if (residual_complete) begin
            hold_valid <= 1'b1;
        end else if (hold_push) begin
            hold_valid <= 1'b0;
        end
    end

    // Queue writes, residual words first
    logic [3:0]   write_count;
    logic         write_push;
    logic         write_pop;
    logic [143:0] write_entry;
    logic [143:0] write_head;
    logic [127:0] hold_word;

    // Spread each pixel to its byte
    for (genvar j = 0; j < 16; j++) begin : g_spread
        assign hold_word[8*j +: 8] = {3'b000, hold_data[j][2], 1'b0, hold_data[j][1], 1'b0, hold_data[j][0]};
    end

    assign hold_push = hold_valid & (write_count != DEPTH);
    assign coded_ready = (write_count != DEPTH) & ~hold_valid;
    assign write_push = hold_push | (coded_valid & coded_ready);
    assign write_entry = hold_valid ? {1'b1, hold_address, hold_word} : {1'b0, coded_address, coded_data};

    register_queue #(
        .WIDTH(144),
        .DEPTH(FM_QUEUE_DEPTH)
    ) u_write_queue (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .clear    (1'b0),
        .push     (write_push),
        .push_data(write_entry),
        .pop      (write_pop),
        .head_data(write_head),
        .count    (write_count)
    );

    // Drive the write port
    // Show each word for one cycle only and repeat it if that cycle did not take it,
    // because fmw_ready arrives through an input register one cycle late. A word
    // held for two cycles could be taken twice. The port runs at half rate.
    logic write_checking;
    logic write_port_clk;

    assign write_pop = ~fmw_valid & (~write_checking | fmw_ready_seen) & (write_count != 4'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fmw_valid <= 1'b0;
            write_checking <= 1'b0;
        end else begin
            fmw_valid <= write_pop | (write_checking & ~fmw_ready_seen);
            write_checking <= fmw_valid;
        end
    end

    clock_gate u_write_port_gate (
        .clk        (clk),
        .enable     (write_pop),
        .test_enable(scan_en),
        .gated_clk  (write_port_clk)
    );

    always_ff @(posedge write_port_clk or negedge rst_n) begin
        if (!rst_n) begin
            fmw_kind <= 1'b0;
            fmw_addr <= 15'd0;
            fmw_data <= 128'd0;
        end else begin
            fmw_kind <= write_head[143];
            fmw_addr <= write_head[142:128];
            fmw_data <= write_head[127:0];
        end
    end

    assign write_idle = (write_count == 4'd0) & ~hold_valid & ~fmw_valid & ~write_checking;

    // Issue residual reads in order
    logic       residual_active;
    logic       requests_done;
    logic [3:0] request_word;
    logic [9:0] request_row;
    logic [3:0] residual_used;
    logic [3:0] residual_discard;
    logic [3:0] prefetch_used;
    logic       read_checking;
    logic       request_free;
    logic       residual_request;
    logic       residual_issue;
    logic       prefetch_issue;

    assign request_free = ~fmr_req_valid & (~read_checking | fmr_req_ready_seen);
    assign residual_request = residual_active & ~requests_done & (residual_used != DEPTH) & ~frame_start;
    assign residual_issue = request_free & residual_request;
    assign prefetch_req_ready = request_free & ~residual_request & (prefetch_used != DEPTH);
    assign prefetch_issue = prefetch_req_valid & prefetch_req_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            residual_active <= 1'b0;
            requests_done <= 1'b0;
            request_word <= 4'd0;
            request_row <= 10'd0;
        end else if (frame_start) begin
            residual_active <= frame_residual;
            requests_done <= 1'b0;
            request_word <= 4'd0;
            request_row <= 10'd0;
        end else if (residual_issue) begin
            request_word <= (request_word == LAST_WORD) ? 4'd0 : request_word + 4'd1;
            if (request_word == LAST_WORD) begin
                request_row <= request_row + 10'd1;
                requests_done <= request_row == LAST_ROW;
            end
        end
    end

    // Drive the read request port the same way
    logic read_port_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fmr_req_valid <= 1'b0;
            read_checking <= 1'b0;
        end else begin
            fmr_req_valid <= residual_issue | prefetch_issue | (read_checking & ~fmr_req_ready_seen);
            read_checking <= fmr_req_valid;
        end
    end

    clock_gate u_read_port_gate (
        .clk        (clk),
        .enable     (residual_issue | prefetch_issue),
        .test_enable(scan_en),
        .gated_clk  (read_port_clk)
    );

    always_ff @(posedge read_port_clk or negedge rst_n) begin
        if (!rst_n) begin
            fmr_req_kind <= 1'b0;
            fmr_req_addr <= 16'd0;
        end else begin
            fmr_req_kind <= ~residual_issue;
            fmr_req_addr <= residual_issue ? {2'b00, request_row, request_word} : prefetch_req_addr;
        end
    end

    // Queue residual read data
    // Keep only the six used bits of each byte.
    logic        residual_return;
    logic        residual_drop;
    logic        residual_push;
    logic        residual_pop;
    logic [95:0] residual_entry;
    logic [95:0] residual_head;
    logic [3:0]  residual_count;
    logic [3:0]  read_position;

    assign residual_return = fmr_data_valid & ~fmr_data_kind;
    assign residual_drop = residual_return & ((residual_discard != 4'd0) | frame_start);
    assign residual_push = residual_return & ~residual_drop;

    for (genvar j = 0; j < 16; j++) begin : g_pack
        assign residual_entry[6*j +: 6] = fmr_data[8*j +: 6];
    end

    register_queue #(
        .WIDTH(96),
        .DEPTH(FM_QUEUE_DEPTH)
    ) u_residual_queue (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .clear    (frame_start),
        .push     (residual_push),
        .push_data(residual_entry),
        .pop      (residual_pop),
        .head_data(residual_head),
        .count    (residual_count)
    );

    // Unpack the next pixel
    // residual_read_ready comes through the err_in parity check at a line start, so it
    // only sets registers here. The head word is popped in the cycle after its fifteenth
    // pixel is taken and the sixteenth is served from last_residual, which keeps the
    // queue and the credit count off that path.
    logic [5:0] last_residual;

    assign residual_read_valid = ~residual_active | (read_position == LAST_POSITION) | (residual_count != 4'd0);

    always_comb begin
        if (!residual_active) begin
            residual_read_data = 6'd0;
        end else if (read_position == LAST_POSITION) begin
            residual_read_data = last_residual;
        end else begin
            residual_read_data = residual_head[6*read_position +: 6];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_position <= 4'd0;
            residual_pop <= 1'b0;
        end else if (frame_start) begin
            read_position <= 4'd0;
            residual_pop <= 1'b0;
        end else begin
            if (residual_active && residual_read_ready) begin
                read_position <= read_position + 4'd1;
            end
            residual_pop <= residual_active & residual_read_ready & (read_position == LAST_HEAD_POSITION);
        end
    end

    // Keep the last pixel of the head word
    always_ff @(posedge clk) begin
        if (read_position == LAST_HEAD_POSITION) begin
            last_residual <= residual_head[90 +: 6];
        end
    end

    // Count residual credits
    // At frame start, flush the queue and mark every read still in flight for discard,
    // because its data belongs to the old frame.
    logic [3:0] residual_in_flight;

    assign residual_in_flight = residual_used - residual_count - 4'(residual_return);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            residual_used <= 4'd0;
            residual_discard <= 4'd0;
        end else if (frame_start) begin
            residual_used <= residual_in_flight;
            residual_discard <= residual_in_flight;
        end else begin
            residual_used <= residual_used + 4'(residual_issue) - 4'(residual_pop) - 4'(residual_drop);
            residual_discard <= residual_discard - 4'(residual_drop);
        end
    end

    // Queue prefetch read data
    logic       prefetch_return;
    logic       prefetch_pop;
    logic [3:0] prefetch_count;

    assign prefetch_return = fmr_data_valid & fmr_data_kind;
    assign prefetch_data_valid = prefetch_count != 4'd0;
    assign prefetch_pop = prefetch_data_valid & prefetch_data_ready;

    register_queue #(
        .WIDTH(128),
        .DEPTH(FM_QUEUE_DEPTH)
    ) u_prefetch_queue (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .clear    (1'b0),
        .push     (prefetch_return),
        .push_data(fmr_data),
        .pop      (prefetch_pop),
        .head_data(prefetch_data),
        .count    (prefetch_count)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefetch_used <= 4'd0;
        end else begin
            prefetch_used <= prefetch_used + 4'(prefetch_issue) - 4'(prefetch_pop);
        end
    end

endmodule
