// Register ring master

module ring_master (
    input  logic       ring_clk,
    output logic       ring_in_valid,
    output logic [7:0] ring_in_data,
    input  logic       ring_out_valid,
    input  logic [7:0] ring_out_data
);

    localparam int REPLY_TIMEOUT = 400;

    // Packets seen on ring_out
    logic [31:0] packets [$];
    logic [31:0] partial = '0;
    int          partial_bytes = 0;
    longint      cycle = 0;
    longint      last_byte_cycle = 0;
    int          errors = 0;
    longint      accesses = 0;

    initial begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
    end

    task automatic report(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %0t ring: %s", $time, message);
    endtask

    // Collect reply bytes, byte 0 in the top bits
    always @(posedge ring_clk) begin
        cycle++;
        if (ring_out_valid) begin
            partial = {partial[23:0], ring_out_data};
            partial_bytes++;
            last_byte_cycle = cycle;
            if (partial_bytes == 4) begin
                packets.push_back(partial);
                partial_bytes = 0;
            end
        end
    end

    // Forget bytes of a packet cut short
    task automatic flush();
        partial_bytes = 0;
        packets.delete();
    endtask

    // Packet requests, served one at a time
    logic [31:0] request_packet;
    int          request_gap;
    bit          request_reply;
    bit          request_send;
    logic [31:0] reply_packet;
    bit          reply_timeout;
    longint      requests = 0;
    longint      served = 0;
    event        request_event;
    event        done_event;

    initial forever begin
        int waited;
        while (requests == served)
            @(request_event);
        @(negedge ring_clk);
        for (int index = 0; index < 4 && request_send; index++) begin
            ring_in_valid <= 1'b1;
            ring_in_data <= request_packet[31 - 8 * index -: 8];
            @(negedge ring_clk);
            if (request_gap > 0 && index < 3) begin
                ring_in_valid <= 1'b0;
                repeat (request_gap) @(negedge ring_clk);
            end
        end
        ring_in_valid <= 1'b0;
        ring_in_data <= '0;
        if (request_reply) begin
            waited = 0;
            while (packets.size() == 0 && waited < REPLY_TIMEOUT) begin
                @(posedge ring_clk);
                waited++;
            end
            reply_timeout = packets.size() == 0;
            reply_packet = reply_timeout ? '0 : packets.pop_front();
        end
        served = requests;
        -> done_event;
    end

    task automatic send(input logic [31:0] packet, input int gap);
        request_packet = packet;
        request_gap = gap;
        request_send = 1;
        request_reply = 0;
        requests++;
        -> request_event;
        while (served != requests)
            @(done_event);
    endtask

    // Wait for one packet on ring_out
    task automatic receive(output logic [31:0] packet, output bit timeout);
        request_send = 0;
        request_reply = 1;
        requests++;
        -> request_event;
        while (served != requests)
            @(done_event);
        packet = reply_packet;
        timeout = reply_timeout;
    endtask

    // One access with its reply checked for form
    task automatic access(input bit write, input logic [7:0] address, input logic [7:0] data,
                          output logic [7:0] reply_data, output logic [7:0] status,
                          output bit timeout);
        logic [31:0] request;
        logic [31:0] reply;
        request = {1'b1, write, 6'b0, address, write ? data : 8'h00, 8'h00};
        accesses++;
        request_packet = request;
        request_gap = 0;
        request_send = 1;
        request_reply = 1;
        requests++;
        -> request_event;
        while (served != requests)
            @(done_event);
        reply = reply_packet;
        timeout = reply_timeout;
        reply_data = reply[15:8];
        status = reply[7:0];
        if (timeout)
            return;
        if (reply[31:24] != {1'b0, request[30:24]} || reply[23:16] != address)
            report($sformatf("reply %08h does not copy request %08h", reply, request));
        if (!status[0])
            report($sformatf("reply %08h to %08h without done", reply, request));
    endtask

    task automatic write_register(input logic [7:0] address, input logic [7:0] data,
                                  output logic [7:0] status);
        logic [7:0] reply_data;
        bit timeout;
        access(1'b1, address, data, reply_data, status, timeout);
        if (timeout)
            report($sformatf("no reply to write of %02h to %02h", data, address));
        else if (status == 8'h01 && reply_data != data)
            report($sformatf("write reply data %02h, wrote %02h to %02h", reply_data, data, address));
    endtask

    task automatic read_register(input logic [7:0] address, output logic [7:0] data,
                                 output logic [7:0] status);
        bit timeout;
        access(1'b0, address, 8'h00, data, status, timeout);
        if (timeout)
            report($sformatf("no reply to read of %02h", address));
    endtask

    // Write and expect a plain done
    task automatic write_ok(input logic [7:0] address, input logic [7:0] data);
        logic [7:0] status;
        write_register(address, data, status);
        if (status != 8'h01)
            report($sformatf("write of %02h to %02h gave status %02h", data, address, status));
    endtask

    // Read and compare
    task automatic read_expect(input logic [7:0] address, input logic [7:0] expected);
        logic [7:0] data;
        logic [7:0] status;
        read_register(address, data, status);
        if (status != 8'h01 || data != expected)
            report($sformatf("read of %02h gave %02h status %02h, expected %02h",
                             address, data, status, expected));
    endtask

endmodule
