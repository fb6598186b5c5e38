// Video source

module video_source (
    input  logic        clk,
    output logic        vid_valid,
    input  logic        vid_ready,
    output logic [23:0] vid_data,
    output logic        vid_sof,
    output logic        vid_eol
);

    localparam int WIDTH = 960;
    localparam int HEIGHT = 540;

    localparam int GRADIENT = 0;
    localparam int NOISE = 1;
    localparam int MIXED = 2;
    localparam int RUNS = 3;
    localparam int KIND_RUNS = 2;

    localparam int SHORT_LINE = 1;
    localparam int LONG_LINE = 2;

    // Settings
    int stall_percent = 0;
    int short_line_column = WIDTH - 2;

    // Progress of the frame being sent
    int     row = 0;
    int     column = 0;
    longint accepted = 0;
    longint sof_accepted = 0;
    longint sof_cycle = 0;
    longint cycle = 0;
    bit     abort = 0;
    longint stop_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    int     complete_rows = 0;
    bit     whole = 0;
    logic [239:0] runs_group [3];

    initial begin
        vid_valid = 1'b0;
        vid_data = '0;
        vid_sof = 1'b0;
        vid_eol = 1'b0;
    end

    always @(posedge clk) begin
        cycle++;
        if (vid_valid && vid_ready) begin
            accepted++;
            if (vid_sof) begin
                sof_accepted++;
                sof_cycle = cycle;
            end
        end
    end

    function automatic logic [31:0] noise_step(input logic [31:0] state);
        return (state >> 1) ^ (state[0] ? 32'h80200003 : 32'h0);
    endfunction

    // Every term of these formulas is zero or more, so the arithmetic is unsigned, and the
    // build turns it into plain operators instead of calls to its signed helpers.
    function automatic logic [7:0] pixel_value(input int pattern, input int unsigned frame,
                                               input int unsigned y, input int unsigned x,
                                               input int unsigned color, input logic [31:0] noise);
        int unsigned kind;
        int unsigned i;
        logic [7:0] noise_byte;
        noise_byte = noise[23 - 8 * color -: 8];
        case (pattern)
            GRADIENT: return 8'(4 * ((x / 16 + y / 9 + 21 * color + frame) % 64));
            NOISE: return noise_byte;
            RUNS: return {runs_group[color][6 * (x % 40) +: 6], 2'b00};
            default: begin
                kind = (x / 40 + y / 36 + frame) % 5;
                i = x % 40;
                case (kind)
                    0: return noise_byte;
                    1: return 8'(40 * color + 2 * (y % 32) + 1 + x / 40);
                    2: return 8'(4 * (i / 4 + 3 * color + y % 8));
                    3: return 8'(4 * ((11 * i) / 40 + 3 * color + y % 8));
                    default: return 8'(240 + (x + y + frame + color) % 16);
                endcase
            end
        endcase
    endfunction

    // Offer one pixel until it is taken
    task automatic offer(input logic [23:0] data, input logic sof, input logic eol);
        if (clk)
            @(negedge clk);
        while (stall_percent > 0 && $urandom_range(99, 0) < stall_percent) begin
            vid_valid <= 1'b0;
            @(negedge clk);
        end
        vid_valid <= 1'b1;
        vid_data <= data;
        vid_sof <= sof;
        vid_eol <= eol;
        @(posedge clk);
        while (!vid_ready && !abort)
            @(posedge clk);
        @(negedge clk);
        vid_valid <= 1'b0;
        vid_sof <= 1'b0;
        vid_eol <= 1'b0;
    endtask

    // Frame requests, served one at a time
    int     request_pattern;
    int     request_frame;
    int     request_last_row;
    int     request_last_column;
    int     request_flaw;
    int     request_flaw_row;
    int     request_stray;
    longint requests = 0;
    longint served = 0;
    event   request_event;
    event   done_event;

    // Send the lines of one frame
    //   last_row, last_column: where the frame stops, early when short of 539, 959
    //   flaw_row: a row whose vid_eol comes one column early (SHORT_LINE) or is missing
    //   (LONG_LINE); the frame stops a few pixels later
    //   stray: pixels sent after the last line without vid_sof
    task automatic send_frame(input int pattern, input int frame, input int last_row,
                              input int last_column, input int flaw, input int flaw_row,
                              input int stray);
        request_pattern = pattern;
        request_frame = frame;
        request_last_row = last_row;
        request_last_column = last_column;
        request_flaw = flaw;
        request_flaw_row = flaw_row;
        request_stray = stray;
        abort = 0;
        requests++;
        -> request_event;
        while (served != requests)
            @(done_event);
    endtask

    initial forever begin
        logic [31:0] noise;
        logic [23:0] data;
        logic        eol;
        int          after_flaw;
        while (requests == served)
            @(request_event);
        complete_rows = 0;
        whole = 0;
        after_flaw = -1;
        for (row = 0; row <= request_last_row && !abort && after_flaw != 0; row++) begin
            noise = 32'h9E3779B9 ^ (request_frame << 24) ^ (row << 8);
            for (column = 0; column < WIDTH && !abort && after_flaw != 0; column++) begin
                if ((row == request_last_row && column > request_last_column) || cycle >= stop_cycle)
                    break;
                noise = noise_step(noise);
                if (request_pattern == RUNS && column % 40 == 0)
                    for (int color = 0; color < 3; color++)
                        runs_group[color] = bpf_top_tb.u_cases.group_codes(KIND_RUNS, request_frame,
                                                                           color, row, column / 40);
                for (int color = 0; color < 3; color++)
                    data[23 - 8 * color -: 8] = pixel_value(request_pattern, request_frame, row,
                                                            column, color, noise);
                eol = column == WIDTH - 1;
                if (row == request_flaw_row && request_flaw == SHORT_LINE)
                    eol = column == short_line_column;
                if (row == request_flaw_row && request_flaw == LONG_LINE)
                    eol = 1'b0;
                offer(data, row == 0 && column == 0, eol);
                if (after_flaw > 0)
                    after_flaw--;
                if (row == request_flaw_row && request_flaw != 0 && column == WIDTH - 2)
                    after_flaw = 16;
            end
            if (column == WIDTH && after_flaw < 0)
                complete_rows = row + 1;
            if (cycle >= stop_cycle)
                break;
        end
        whole = complete_rows == HEIGHT && request_flaw == 0 && !abort;
        for (int pixel = 0; pixel < request_stray && !abort; pixel++)
            offer(24'h123456, 1'b0, 1'b0);
        stop_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
        served = requests;
        -> done_event;
    end

    // Hold vid_valid low
    task automatic stop();
        abort = 1;
        vid_valid <= 1'b0;
        vid_sof <= 1'b0;
        vid_eol <= 1'b0;
    endtask

endmodule
