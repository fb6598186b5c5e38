// Frame-buffer controller model

module frame_memory_model (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         fm_rd_req_valid,
    output logic         fm_rd_req_ready,
    input  logic [23:0]  fm_rd_req_addr,
    output logic         fm_rd_data_valid,
    input  logic         fm_rd_data_ready,
    output logic [127:0] fm_rd_data,

    input  logic         fm_wr_valid,
    output logic         fm_wr_ready,
    input  logic [23:0]  fm_wr_addr,
    input  logic [127:0] fm_wr_data
);

    localparam int ADDRESS_BITS = 20;
    localparam int QUEUE_SIZE = 256;
    localparam int LATENCY_LIMIT = 40;

    // Settings
    int latency_min = 2;
    int latency_max = 8;
    int read_stall_percent = 0;
    int write_stall_percent = 0;
    int data_gap_percent = 0;

    // Statistics
    longint reads = 0;
    longint writes = 0;
    longint dropped_reads = 0;
    int outstanding_peak = 0;
    int errors = 0;

    // Words and their written flags
    // A word that was never written reads as poison. Both arrays are two-state, so they start
    // at zero and the build does not randomize 2^20 words at every start.
    bit [127:0] memory [0:(1 << ADDRESS_BITS) - 1];
    bit         written [0:(1 << ADDRESS_BITS) - 1];

    // Reads in flight, oldest first
    logic [127:0] queue_data [0:QUEUE_SIZE - 1];
    longint       queue_due [0:QUEUE_SIZE - 1];
    longint       queue_limit [0:QUEUE_SIZE - 1];
    int           queue_head = 0;
    int           queue_count = 0;
    longint       cycle = 0;
    int           reset_cycles = 0;

    task automatic report(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %0t frame memory: %s", $time, message);
    endtask

    function automatic logic [127:0] poison(input int address);
        logic [31:0] word;
        word = 32'hDEAD0000 ^ address;
        return {word, ~word, word ^ 32'h5A5A5A5A, 32'hBAD0BAD0};
    endfunction

    function automatic logic [127:0] read_word(input int address);
        if (written[address])
            return memory[address];
        return poison(address);
    endfunction

    task automatic write_word(input int address, input logic [127:0] word);
        memory[address] = word;
        written[address] = 1'b1;
    endtask

    initial begin
        fm_rd_req_ready = 1'b0;
        fm_rd_data_valid = 1'b0;
        fm_rd_data = '0;
        fm_wr_ready = 1'b0;
    end

    // Accept and return at the clock edge
    always @(posedge clk) begin
        cycle++;
        if (!rst_n) begin
            dropped_reads += queue_count;
            queue_count = 0;
            reset_cycles = 0;
        end else begin
            if (reset_cycles < 1000)
                reset_cycles++;

            // Writes land before reads of the same edge
            if (fm_wr_valid && fm_wr_ready) begin
                if (fm_wr_addr >= (1 << ADDRESS_BITS))
                    report($sformatf("write address %06h outside the model", fm_wr_addr));
                write_word(int'(fm_wr_addr[ADDRESS_BITS-1:0]), fm_wr_data);
                writes++;
            end

            if (fm_rd_data_valid && fm_rd_data_ready) begin
                queue_head = (queue_head + 1) % QUEUE_SIZE;
                queue_count--;
            end
            if (fm_rd_data_valid && !fm_rd_data_ready && reset_cycles > 8)
                report("fm_rd_data_ready low while read data is offered");

            if (fm_rd_req_valid && fm_rd_req_ready) begin
                int slot;
                int latency;
                if (fm_rd_req_addr >= (1 << ADDRESS_BITS))
                    report($sformatf("read address %06h outside the model", fm_rd_req_addr));
                if (queue_count == QUEUE_SIZE) begin
                    report("read queue overflow");
                end else begin
                    slot = (queue_head + queue_count) % QUEUE_SIZE;
                    latency = $urandom_range(latency_max, latency_min);
                    queue_data[slot] = read_word(int'(fm_rd_req_addr[ADDRESS_BITS-1:0]));
                    queue_due[slot] = cycle + latency;
                    queue_limit[slot] = cycle + LATENCY_LIMIT;
                    queue_count++;
                    reads++;
                    if (queue_count > outstanding_peak)
                        outstanding_peak = queue_count;
                end
            end
        end
    end

    // Drive the next cycle at the falling edge
    always @(negedge clk) begin
        if (!rst_n) begin
            fm_rd_req_ready <= 1'b0;
            fm_wr_ready <= 1'b0;
            fm_rd_data_valid <= 1'b0;
        end else begin
            fm_rd_req_ready <= $urandom_range(99, 0) >= read_stall_percent;
            fm_wr_ready <= $urandom_range(99, 0) >= write_stall_percent;

            // Return the oldest read once due, with gaps that keep it within the limit
            if (queue_count > 0 && queue_due[queue_head] <= cycle + 1
                    && (queue_limit[queue_head] <= cycle + 1
                        || $urandom_range(99, 0) >= data_gap_percent)) begin
                fm_rd_data_valid <= 1'b1;
                fm_rd_data <= queue_data[queue_head];
            end else begin
                fm_rd_data_valid <= 1'b0;
            end
        end
    end

endmodule
