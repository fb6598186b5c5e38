// Reference frames and write check

module frame_cases (
    input  logic         clk,
    input  logic         fm_wr_valid,
    input  logic         fm_wr_ready,
    input  logic [23:0]  fm_wr_addr,
    input  logic [127:0] fm_wr_data
);

    localparam int SLOTS = 3;
    localparam int LINES = 110161;
    localparam int CODE_LINES = 38880;
    localparam int CODED_WORDS = 1 << 17;
    localparam int IMAGE_WORDS = 3 << 16;

    localparam int GRADIENT = 0;
    localparam int CASE = 1;

    // Loaded cases
    string        names [SLOTS];
    int           word_count [SLOTS];
    logic [151:0] words [SLOTS][LINES];
    logic [9:0]   word_row [SLOTS][LINES];
    logic [239:0] codes [SLOTS][CODE_LINES];

    logic [151:0] load_buffer [0:LINES - 1];
    logic [239:0] code_buffer [0:CODE_LINES - 1];
    logic [127:0] stream_image [0:CODED_WORDS - 1];
    logic [9:0]   row_image [0:CODED_WORDS - 1];

    // Expected writes of the frame being written, by offset in buffer 0
    logic [127:0] expect_data [0:IMAGE_WORDS - 1];
    int           expect_frame [0:IMAGE_WORDS - 1];
    int           written_frame [0:IMAGE_WORDS - 1];
    int           frame_id = 0;
    int           frame_slot = -1;
    int           write_buffer = 0;
    int           write_checks = 1;
    longint       frame_writes = 0;
    longint       checked_writes = 0;

    logic [23:0]  coded_base = 24'h000000;
    logic [23:0]  residual_base = 24'h040000;

    int errors = 0;

    task automatic report(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %0t frame check: %s", $time, message);
    endtask

    // Case loads, served one at a time
    int     request_slot;
    string  request_name;
    bit     request_codes;
    longint requests = 0;
    longint served = 0;
    event   request_event;
    event   done_event;

    task automatic load(input int slot, input string name, input bit codes_file);
        request_slot = slot;
        request_name = name;
        request_codes = codes_file;
        requests++;
        -> request_event;
        while (served != requests)
            @(done_event);
    endtask

    initial forever begin
        while (requests == served)
            @(request_event);
        read_case(request_slot, request_name, request_codes);
        served = requests;
        -> done_event;
    end

    // Read one case and rebuild its codes from the coded streams
    task automatic read_case(input int slot, input string name, input bit codes_file);
        string path;
        int    index;
        path = {"tests/cases/fm_", name, ".hex"};
        for (int line = 0; line < LINES; line++)
            load_buffer[line] = 'x;
        $readmemh(path, load_buffer);
        if ($isunknown(load_buffer[0]) || load_buffer[0] == 0 || load_buffer[0] >= LINES) begin
            report({"cannot read ", path});
            return;
        end
        names[slot] = name;
        word_count[slot] = int'(load_buffer[0]);
        for (int line = 0; line < LINES; line++)
            words[slot][line] = load_buffer[line];
        for (int address = 0; address < CODED_WORDS; address++)
            stream_image[address] = '0;
        for (int line = 1; line <= word_count[slot]; line++) begin
            logic [23:0] address;
            address = load_buffer[line][151:128];
            if (address < 24'h040000)
                stream_image[address[16:0]] = load_buffer[line][127:0];
            else
                word_row[slot][line] = 10'(address[13:4]);
        end

        // Parse every stream as the prefetcher does
        for (int stream = 0; stream < 180; stream++) begin
            int color;
            int block;
            int partition;
            int base;
            color = stream / 60;
            block = stream / 4 % 15;
            partition = stream % 4;
            base = color << 15 | block << 11 | partition << 9;
            index = 0;
            for (int group = 0; group < 216; group++) begin
                logic [127:0] first;
                logic [127:0] second;
                int row;
                int line;
                row = 36 * block + group / 6;
                first = stream_image[base + index];
                second = stream_image[base + index + 1];
                line = (540 * color + row) * 24 + 6 * partition + group % 6;
                codes[slot][line] = decode_group(first, second);
                row_image[base + index] = 10'(row);
                if (first[127])
                    row_image[base + index + 1] = 10'(row);
                index += first[127] ? 2 : 1;
            end
        end

        // Tag coded words with the row of their group
        for (int line = 1; line <= word_count[slot]; line++) begin
            logic [23:0] address;
            address = load_buffer[line][151:128];
            if (address < 24'h040000)
                word_row[slot][line] = row_image[address[16:0]];
        end

        if (codes_file) begin
            path = {"tests/cases/codes_", name, ".hex"};
            for (int line = 0; line < CODE_LINES; line++)
                code_buffer[line] = 'x;
            $readmemh(path, code_buffer);
            for (int line = 0; line < CODE_LINES; line++)
                if (code_buffer[line] !== codes[slot][line]) begin
                    report($sformatf("%s line %0d of the codes file differs from its streams", name, line));
                    break;
                end
        end
        $display("frame check: loaded %s, %0d words", name, word_count[slot]);
    endtask

    function automatic logic [239:0] decode_group(input logic [127:0] first, input logic [127:0] second);
        logic [239:0] result;
        int position;
        int count;
        if (first[127])
            return {second[119:0], first[119:0]};
        count = int'(first[123:120]) + 1;
        position = 0;
        result = '0;
        for (int run = 0; run < count; run++) begin
            logic [5:0] value;
            int length;
            value = first[12 * run + 6 +: 6];
            length = int'(first[12 * run +: 6]);
            for (int step = 0; step < length && position < 40; step++) begin
                result[6 * position +: 6] = value;
                position++;
            end
        end
        for (; position < 40; position++)
            result[6 * position +: 6] = result[6 * position - 6 +: 6];
        return result;
    endfunction

    // Codes of one 40-pixel group of the gradient or runs picture
    function automatic logic [239:0] picture_group(input int kind, input int index, input int color,
                                                   input int row, input int group);
        logic [239:0] result;
        int seed;
        int count;
        int start;
        int run;
        if (kind == GRADIENT) begin
            for (int position = 0; position < 40; position++)
                result[6 * position +: 6] = 6'(((40 * group + position) / 16 + row / 9 + 21 * color + index) % 64);
            return result;
        end
        seed = group + row + 7 * color + index;
        count = 1 + seed % 10;
        start = count > 1 ? 1 + seed / 10 % (39 / (count - 1)) : 40;
        run = 0;
        for (int position = 0; position < 40; position++) begin
            if (position == start) begin
                run++;
                start = run < count - 1 ? start + 1 + (seed / 10 + 3 * run) % (39 / (count - 1)) : 40;
            end
            result[6 * position +: 6] = 6'((seed + 23 * run) % 64);
        end
        return result;
    endfunction

    // Groups of the computed pictures, kept once asked for
    // The monitor asks for every group once per plane and the video source once per line, and
    // the runs formula is slow in Verilator, so each group is computed once. Four pictures are
    // kept, and a fifth replaces them in turn.
    localparam int PICTURES = 4;

    int         picture_kind [PICTURES] = '{-1, -1, -1, -1};
    int         picture_index [PICTURES];
    int         picture_next = 0;
    bit [239:0] picture_codes [PICTURES][CODE_LINES];
    bit         picture_known [PICTURES][CODE_LINES];

    // Codes of one 40-pixel group
    function automatic logic [239:0] group_codes(input int kind, input int index, input int color,
                                                 input int row, input int group);
        int line;
        int slot;
        line = (540 * color + row) * 24 + group;
        if (kind == CASE)
            return codes[index][line];

        // Find the picture, or give it the next slot
        slot = -1;
        for (int entry = 0; entry < PICTURES; entry++)
            if (picture_kind[entry] == kind && picture_index[entry] == index)
                slot = entry;
        if (slot < 0) begin
            slot = picture_next;
            picture_next = (picture_next + 1) % PICTURES;
            picture_kind[slot] = kind;
            picture_index[slot] = index;
            for (int entry = 0; entry < CODE_LINES; entry++)
                picture_known[slot][entry] = 0;
        end

        if (!picture_known[slot][line]) begin
            picture_codes[slot][line] = picture_group(kind, index, color, row, group);
            picture_known[slot][line] = 1;
        end
        return picture_codes[slot][line];
    endfunction

    // Row word of one plane, as dmd_data carries it
    function automatic logic [159:0] row_word(input int kind, input int index, input int color,
                                              input int row, input int segment, input int plane);
        logic [159:0] word;
        for (int partition = 0; partition < 4; partition++) begin
            logic [239:0] group;
            group = group_codes(kind, index, color, row, 6 * partition + segment);
            for (int position = 0; position < 40; position++)
                word[40 * partition + position] = group[6 * position + plane];
        end
        return word;
    endfunction

    // Expect the writes of one frame into one buffer
    task automatic begin_frame(input int slot, input int buffer);
        frame_id++;
        frame_slot = slot;
        write_buffer = buffer;
        frame_writes = 0;
        if (slot < 0)
            return;
        for (int line = 1; line <= word_count[slot]; line++) begin
            int offset;
            offset = image_offset(words[slot][line][151:128]);
            expect_data[offset] = words[slot][line][127:0];
            expect_frame[offset] = frame_id;
        end
    endtask

    function automatic int image_offset(input logic [23:0] address);
        if (address < 24'h040000)
            return int'(address[16:0]);
        return CODED_WORDS + int'(address[15:0]);
    endfunction

    // Every word of the first rows must have been written once
    task automatic end_frame(input int complete_rows);
        int missing;
        missing = 0;
        if (frame_slot >= 0) begin
            for (int line = 1; line <= word_count[frame_slot]; line++) begin
                int offset;
                offset = image_offset(words[frame_slot][line][151:128]);
                if (word_row[frame_slot][line] < complete_rows && written_frame[offset] != frame_id)
                    missing++;
            end
            if (missing > 0)
                report($sformatf("%s: %0d words of the first %0d rows never written",
                                 names[frame_slot], missing, complete_rows));
            else
                $display("frame check: %s, %0d rows, %0d writes checked", names[frame_slot],
                         complete_rows, frame_writes);
        end
        frame_slot = -1;
        frame_id++;
    endtask

    // Check every write against the map and the reference
    always @(posedge clk) begin
        if (fm_wr_valid && fm_wr_ready && write_checks != 0) begin
            logic [23:0] coded_offset;
            logic [23:0] residual_offset;
            int buffer;
            int offset;
            coded_offset = fm_wr_addr - coded_base;
            residual_offset = fm_wr_addr - residual_base;
            offset = -1;
            buffer = 0;
            if (coded_offset < 24'h040000 && coded_offset[16:15] != 2'd3) begin
                buffer = int'(coded_offset[17]);
                offset = int'(coded_offset[16:0]);
            end else if (residual_offset < 24'h020000) begin
                buffer = int'(residual_offset[16]);
                offset = CODED_WORDS + int'(residual_offset[15:0]);
            end
            if (offset < 0) begin
                report($sformatf("write to %06h outside the frame-memory map", fm_wr_addr));
            end else begin
                if (buffer != write_buffer)
                    report($sformatf("write to %06h goes to buffer %0d, writing buffer %0d",
                                     fm_wr_addr, buffer, write_buffer));
                if (frame_slot >= 0) begin
                    if (expect_frame[offset] != frame_id)
                        report($sformatf("%s: write to %06h that the frame does not have",
                                         names[frame_slot], fm_wr_addr));
                    else if (fm_wr_data !== expect_data[offset])
                        report($sformatf("%s: write to %06h data %032h, expected %032h",
                                         names[frame_slot], fm_wr_addr, fm_wr_data, expect_data[offset]));
                    else if (written_frame[offset] == frame_id)
                        report($sformatf("%s: second write to %06h", names[frame_slot], fm_wr_addr));
                    written_frame[offset] = frame_id;
                    checked_writes++;
                end
                frame_writes++;
            end
        end
    end

endmodule
