// Frame-memory arbiter

module fm_arbiter #(
    parameter int FM_QUEUE_DEPTH = 5
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic [3:0]       read_request_valid,
    output logic [3:0]       read_request_ready,
    input  logic [3:0]       read_request_kind,
    input  logic [3:0][15:0] read_request_address,

    output logic             fm_rd_req_valid,
    input  logic             fm_rd_req_ready,
    output logic [23:0]      fm_rd_req_addr,
    input  logic             fm_rd_data_valid,
    output logic             fm_rd_data_ready,
    input  logic [127:0]     fm_rd_data,

    output logic [3:0]       read_data_valid,
    output logic             read_data_kind,
    output logic [127:0]     read_data,

    input  logic [3:0]       write_request_valid,
    output logic [3:0]       write_request_ready,
    input  logic [3:0]       write_request_kind,
    input  logic [3:0][14:0] write_request_address,
    input  logic [3:0][127:0] write_request_data,

    output logic             fm_wr_valid,
    input  logic             fm_wr_ready,
    output logic [23:0]      fm_wr_addr,
    output logic [127:0]     fm_wr_data,

    input  logic             write_buffer,
    output logic             write_idle,
    input  logic [23:0]      coded_base,
    input  logic [23:0]      residual_base
);

    localparam int TAG_DEPTH = 8 * FM_QUEUE_DEPTH;
    localparam int TAG_POINTER_WIDTH = $clog2(TAG_DEPTH);
    localparam logic [TAG_POINTER_WIDTH-1:0] LAST_TAG = TAG_POINTER_WIDTH'(TAG_DEPTH - 1);

    // Pick round-robin from the pointer
    function automatic logic [2:0] round_robin(input logic [3:0] request, input logic [1:0] first);
        logic [2:0] pick;
        logic [1:0] index;
        pick = 3'd0;
        for (int offset = 3; offset >= 0; offset--) begin
            index = first + 2'(offset);
            if (request[index]) begin
                pick = {1'b1, index};
            end
        end
        return pick;
    endfunction

    // Arbitrate reads
    logic [1:0]  read_priority;
    logic [2:0]  read_pick;
    logic [1:0]  read_partition;
    logic        read_kind;
    logic [15:0] read_address;
    logic [17:0] read_offset;
    logic        read_stage_valid;
    logic        read_stage_coded;
    logic [17:0] read_stage_offset;
    logic        read_station_ready;
    logic        read_advance;
    logic        read_take;

    assign read_pick = round_robin(read_request_valid, read_priority);
    assign read_partition = read_pick[1:0];
    assign read_kind = read_request_kind[read_partition];
    assign read_address = read_request_address[read_partition];

    // Read residuals from the buffer that is not being written
    assign read_offset = read_kind ?
        {read_address[15:9], read_partition, read_address[8:0]} :
        {1'b0, ~write_buffer, read_partition, read_address[13:0]};

    assign read_advance = ~read_stage_valid | read_station_ready;
    assign read_take = read_pick[2] & read_advance;

    always_comb begin
        read_request_ready = 4'd0;
        read_request_ready[read_partition] = read_take;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_priority <= 2'd0;
            read_stage_valid <= 1'b0;
        end else begin
            if (read_take) begin
                read_priority <= read_partition + 2'd1;
            end
            if (read_advance) begin
                read_stage_valid <= read_pick[2];
            end
        end
    end

    logic read_stage_clk;

    clock_gate u_read_stage_gate (
        .clk        (clk),
        .enable     (read_take),
        .test_enable(scan_en),
        .gated_clk  (read_stage_clk)
    );

    always_ff @(posedge read_stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage_coded <= 1'b0;
            read_stage_offset <= 18'd0;
        end else begin
            read_stage_coded <= read_kind;
            read_stage_offset <= read_offset;
        end
    end

    // Drive the read request port
    logic [23:0] read_stage_address;

    assign read_stage_address = (read_stage_coded ? coded_base : residual_base) + {6'd0, read_stage_offset};

    station #(
        .WIDTH(24)
    ) u_read_port (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .in_valid (read_stage_valid),
        .in_ready (read_station_ready),
        .in_data  (read_stage_address),
        .out_valid(fm_rd_req_valid),
        .out_ready(fm_rd_req_ready),
        .out_data (fm_rd_req_addr)
    );

    // Queue tags in request order
    // Write each tag when its request enters the stage, where the order already matches the port.
    // The partitions' credits bound every read from request to return, which bounds the FIFO too.
    logic [TAG_DEPTH-1:0][2:0]     tag_entry;
    logic [TAG_POINTER_WIDTH-1:0]  tag_write_pointer;
    logic [TAG_POINTER_WIDTH-1:0]  tag_read_pointer;
    logic                          return_valid;
    logic [2:0]                    tag_head;

    assign tag_head = tag_entry[tag_read_pointer];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_write_pointer <= '0;
            tag_read_pointer <= '0;
        end else begin
            if (read_take) begin
                tag_write_pointer <= (tag_write_pointer == LAST_TAG) ? '0 : tag_write_pointer + 1'b1;
            end
            if (return_valid) begin
                tag_read_pointer <= (tag_read_pointer == LAST_TAG) ? '0 : tag_read_pointer + 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_entry <= '0;
        end else if (read_take) begin
            tag_entry[tag_write_pointer] <= {read_partition, read_kind};
        end
    end

    // Capture read data
    logic [127:0] return_data;
    logic         return_clk;
    logic         read_data_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fm_rd_data_ready <= 1'b0;
            return_valid <= 1'b0;
        end else begin
            fm_rd_data_ready <= 1'b1;
            return_valid <= fm_rd_data_valid & fm_rd_data_ready;
        end
    end

    clock_gate u_return_gate (
        .clk        (clk),
        .enable     (fm_rd_data_valid & fm_rd_data_ready),
        .test_enable(scan_en),
        .gated_clk  (return_clk)
    );

    always_ff @(posedge return_clk or negedge rst_n) begin
        if (!rst_n) begin
            return_data <= 128'd0;
        end else begin
            return_data <= fm_rd_data;
        end
    end

    // Broadcast read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data_valid <= 4'd0;
            read_data_kind <= 1'b0;
        end else begin
            read_data_valid <= return_valid ? (4'd1 << tag_head[2:1]) : 4'd0;
            if (return_valid) begin
                read_data_kind <= tag_head[0];
            end
        end
    end

    clock_gate u_read_data_gate (
        .clk        (clk),
        .enable     (return_valid),
        .test_enable(scan_en),
        .gated_clk  (read_data_clk)
    );

    always_ff @(posedge read_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 128'd0;
        end else begin
            read_data <= return_data;
        end
    end

    // Register write requests beside the arbiter
    // The write stations sit next to their partitions, up to 2.8 mm away. Each request ends in
    // a slice here, so that the round robin, data select and stage gate start from local flops.
    logic [3:0]        slice_valid;
    logic [3:0]        slice_ready;
    logic [3:0]        slice_kind;
    logic [3:0][14:0]  slice_address;
    logic [3:0][127:0] slice_data;

    for (genvar p = 0; p < 4; p++) begin : gen_write_slice
        station #(
            .WIDTH(144)
        ) u_write_slice (
            .clk      (clk),
            .rst_n    (rst_n),
            .scan_en  (scan_en),
            .in_valid (write_request_valid[p]),
            .in_ready (write_request_ready[p]),
            .in_data  ({write_request_kind[p], write_request_address[p], write_request_data[p]}),
            .out_valid(slice_valid[p]),
            .out_ready(slice_ready[p]),
            .out_data ({slice_kind[p], slice_address[p], slice_data[p]})
        );
    end

    // Arbitrate writes
    logic [1:0]   write_priority;
    logic [2:0]   write_pick;
    logic [1:0]   write_partition;
    logic         write_kind;
    logic [14:0]  write_address;
    logic [17:0]  write_offset;
    logic         write_stage_valid;
    logic         write_stage_coded;
    logic [17:0]  write_stage_offset;
    logic [127:0] write_stage_data;
    logic         write_station_ready;
    logic         write_advance;
    logic         write_take;

    assign write_pick = round_robin(slice_valid, write_priority);
    assign write_partition = write_pick[1:0];
    assign write_kind = slice_kind[write_partition];
    assign write_address = slice_address[write_partition];

    assign write_offset = write_kind ?
        {1'b0, write_buffer, write_partition, write_address[13:0]} :
        {write_buffer, write_address[14:9], write_partition, write_address[8:0]};

    assign write_advance = ~write_stage_valid | write_station_ready;
    assign write_take = write_pick[2] & write_advance;

    always_comb begin
        slice_ready = 4'd0;
        slice_ready[write_partition] = write_take;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_priority <= 2'd0;
            write_stage_valid <= 1'b0;
        end else begin
            if (write_take) begin
                write_priority <= write_partition + 2'd1;
            end
            if (write_advance) begin
                write_stage_valid <= write_pick[2];
            end
        end
    end

    logic write_stage_clk;

    clock_gate u_write_stage_gate (
        .clk        (clk),
        .enable     (write_take),
        .test_enable(scan_en),
        .gated_clk  (write_stage_clk)
    );

    always_ff @(posedge write_stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_stage_coded <= 1'b0;
            write_stage_offset <= 18'd0;
            write_stage_data <= 128'd0;
        end else begin
            write_stage_coded <= ~write_kind;
            write_stage_offset <= write_offset;
            write_stage_data <= slice_data[write_partition];
        end
    end

    // Drive the write port
    logic [23:0] write_stage_address;

    assign write_stage_address = (write_stage_coded ? coded_base : residual_base) + {6'd0, write_stage_offset};

    station #(
        .WIDTH(152)
    ) u_write_port (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .in_valid (write_stage_valid),
        .in_ready (write_station_ready),
        .in_data  ({write_stage_address, write_stage_data}),
        .out_valid(fm_wr_valid),
        .out_ready(fm_wr_ready),
        .out_data ({fm_wr_addr, fm_wr_data})
    );

    // Report write idle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_idle <= 1'b0;
        end else begin
            write_idle <= ~(|write_request_valid) & ~(|slice_valid) & ~write_stage_valid & ~fm_wr_valid;
        end
    end

endmodule
