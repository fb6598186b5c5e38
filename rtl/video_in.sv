// Video input and pixel routing

module video_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        vid_valid,
    output logic        vid_ready,
    input  logic [23:0] vid_data,
    input  logic        vid_sof,
    input  logic        vid_eol,

    output logic [3:0]  pixel_valid,
    output logic [23:0] pixel_data,
    input  logic [3:0]  pixel_ready,
    input  logic [3:0]  pixel_station_valid,

    output logic        sof_request,
    input  logic        sof_grant,
    input  logic        frame_residual,
    output logic        frame_ok,
    output logic        video_idle,
    output logic        format_error,
    output logic        pixel_refused,

    output logic        frame_start,
    output logic        frame_start_residual
);

    localparam logic [1:0] WAIT_SOF = 2'd0;
    localparam logic [1:0] REQUEST = 2'd1;
    localparam logic [1:0] START = 2'd2;
    localparam logic [1:0] ACTIVE = 2'd3;

    localparam logic [7:0] LAST_PARTITION_COLUMN = 8'd239;
    localparam logic [9:0] LAST_ROW = 10'd539;

    // Register the input
    logic        head_valid;
    logic        head_ready;
    logic        head_sof;
    logic        head_eol;
    logic [23:0] head_data;

    station #(
        .WIDTH(26)
    ) u_input_station (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .in_valid (vid_valid),
        .in_ready (vid_ready),
        .in_data  ({vid_sof, vid_eol, vid_data}),
        .out_valid(head_valid),
        .out_ready(head_ready),
        .out_data ({head_sof, head_eol, head_data})
    );

    // Track the frame position
    logic [1:0] state;
    logic       frame_complete;
    logic [1:0] partition_index;
    logic [7:0] partition_column;
    logic [9:0] row;
    logic       last_column;
    logic       last_row;
    logic       eol_error;

    assign last_column = (partition_index == 2'd3) && (partition_column == LAST_PARTITION_COLUMN);
    assign last_row = row == LAST_ROW;
    assign eol_error = head_eol != last_column;

    // Classify the head pixel
    logic output_free;
    logic in_frame;
    logic route;
    logic drop;
    logic sof_error;
    logic line_error;
    logic stray_error;
    logic frame_end;

    assign output_free = ~(|pixel_valid) | (|(pixel_valid & pixel_ready));
    assign in_frame = (state == START) || (state == ACTIVE);

    assign sof_error = head_valid && (state == ACTIVE) && head_sof;
    assign line_error = head_valid && in_frame && !sof_error && eol_error;
    assign stray_error = head_valid && (state == WAIT_SOF) && !head_sof && frame_complete;
    assign route = head_valid && in_frame && !sof_error && !eol_error && output_free;
    assign drop = (head_valid && (state == WAIT_SOF) && !head_sof) || line_error;
    assign frame_end = route && last_column && last_row;

    assign head_ready = route | drop;

    // Step the frame state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= WAIT_SOF;
            frame_complete <= 1'b0;
            frame_ok <= 1'b0;
            format_error <= 1'b0;
        end else begin
            format_error <= sof_error | line_error | stray_error;

            case (state)
                WAIT_SOF: begin
                    if (head_valid && head_sof) begin
                        state <= REQUEST;
                    end
                    if (stray_error) begin
                        frame_complete <= 1'b0;
                    end
                end
                REQUEST: begin
                    if (sof_grant) begin
                        state <= START;
                        frame_complete <= 1'b0;
                        frame_ok <= 1'b0;
                    end
                end
                default: begin
                    if (sof_error) begin
                        state <= REQUEST;
                    end else if (line_error) begin
                        state <= WAIT_SOF;
                    end else if (frame_end) begin
                        state <= WAIT_SOF;
                        frame_complete <= 1'b1;
                        frame_ok <= 1'b1;
                    end else if (route) begin
                        state <= ACTIVE;
                    end
                end
            endcase
        end
    end

    assign sof_request = state == REQUEST;

    // Flag a pixel refused after the frame's first line
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_refused <= 1'b0;
        end else begin
            pixel_refused <= vid_valid && !vid_ready && in_frame && (row != 10'd0);
        end
    end

    // Count columns and rows
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partition_index <= 2'd0;
            partition_column <= 8'd0;
            row <= 10'd0;
        end else if (state == REQUEST) begin
            partition_index <= 2'd0;
            partition_column <= 8'd0;
            row <= 10'd0;
        end else if (route) begin
            if (partition_column == LAST_PARTITION_COLUMN) begin
                partition_column <= 8'd0;
                partition_index <= partition_index + 2'd1;
                if (partition_index == 2'd3) begin
                    row <= row + 10'd1;
                end
            end else begin
                partition_column <= partition_column + 8'd1;
            end
        end
    end

    // Send frame start to the partitions
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_start <= 1'b0;
            frame_start_residual <= 1'b0;
        end else begin
            frame_start <= (state == REQUEST) && sof_grant;
            if ((state == REQUEST) && sof_grant) begin
                frame_start_residual <= frame_residual;
            end
        end
    end

    // Register the routed pixel
    logic pixel_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_valid <= 4'd0;
        end else if (output_free) begin
            pixel_valid <= route ? (4'd1 << partition_index) : 4'd0;
        end
    end

    clock_gate u_pixel_gate (
        .clk        (clk),
        .enable     (route),
        .test_enable(scan_en),
        .gated_clk  (pixel_clk)
    );

    always_ff @(posedge pixel_clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_data <= 24'd0;
        end else begin
            pixel_data <= head_data;
        end
    end

    // Hold video_idle back for seven cycles after the stations empty, because the
    // partitions' wr_idle reaches the sequencer through two registers of its own.
    logic       stations_empty;
    logic [2:0] idle_count;

    assign stations_empty = ~(|pixel_valid) & ~(|pixel_station_valid);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_count <= 3'd0;
        end else if (!stations_empty) begin
            idle_count <= 3'd0;
        end else if (idle_count != 3'd7) begin
            idle_count <= idle_count + 3'd1;
        end
    end

    assign video_idle = idle_count == 3'd7;

endmodule
