// Flat check case with a long clock chain

module bpf_partition (
    input clk,
    input rst_n,
    input data_in,
    output data_out
);

    wire clock_1;
    wire clock_2;
    wire clock_3;
    wire clock_4;
    wire clock_5;
    wire clock_6;
    wire clock_7;
    wire clock_8;

    sg13g2_buf_1 u_clock_buffer_1 (.A(clk), .X(clock_1));
    sg13g2_buf_1 u_clock_buffer_2 (.A(clock_1), .X(clock_2));
    sg13g2_buf_1 u_clock_buffer_3 (.A(clock_2), .X(clock_3));
    sg13g2_buf_1 u_clock_buffer_4 (.A(clock_3), .X(clock_4));
    sg13g2_buf_1 u_clock_buffer_5 (.A(clock_4), .X(clock_5));
    sg13g2_buf_1 u_clock_buffer_6 (.A(clock_5), .X(clock_6));
    sg13g2_buf_1 u_clock_buffer_7 (.A(clock_6), .X(clock_7));
    sg13g2_buf_1 u_clock_buffer_8 (.A(clock_7), .X(clock_8));
    sg13g2_dfrbpq_1 u_capture (.CLK(clock_8), .D(data_in), .RESET_B(rst_n), .Q(data_out));

endmodule
