VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpf_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 12 ;
    - f0 sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) N ;
    - f1 sg13g2_sdfrbpq_1 + PLACED ( 30240 11340 ) N ;
    - f2 sg13g2_sdfrbpq_1 + PLACED ( 50400 11340 ) N ;
    - f3 sg13g2_sdfrbpq_1 + PLACED ( 10080 30240 ) N ;
    - f4 sg13g2_sdfrbpq_1 + PLACED ( 30240 30240 ) N ;
    - f5 sg13g2_sdfrbpq_1 + PLACED ( 50400 30240 ) N ;
    - f6 sg13g2_sdfrbpq_1 + PLACED ( 10080 49140 ) N ;
    - f7 sg13g2_sdfrbpq_1 + PLACED ( 30240 49140 ) N ;
    - u_request_sync/first_stage$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 10080 68040 ) N ;
    - u_request_sync/second_stage$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 30240 68040 ) N ;
    - tie_high sg13g2_tiehi + PLACED ( 70080 11340 ) N ;
    - tie_low sg13g2_tielo + PLACED ( 70080 30240 ) N ;
END COMPONENTS
PINS 11 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET f2_q + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET f5_q + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET first_q + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET f6_q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 19 ;
    - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( f4 CLK ) ( f6 CLK ) ( f7 CLK )
      ( u_request_sync/first_stage$_DFF_PN0_ CLK ) ( u_request_sync/second_stage$_DFF_PN0_ CLK ) ;
    - ring_clk ( PIN ring_clk ) ( f5 CLK ) ;
    - scan_en ( PIN scan_en ) ( f0 SCE ) ( f1 SCE ) ( f2 SCE ) ( f3 SCE ) ( f4 SCE ) ( f5 SCE ) ( f6 SCE )
      ( u_request_sync/first_stage$_DFF_PN0_ SCE ) ( u_request_sync/second_stage$_DFF_PN0_ SCE ) ;
    - high ( tie_high L_HI ) ( f0 RESET_B ) ( f1 RESET_B ) ( f2 RESET_B ) ( f3 RESET_B ) ( f4 RESET_B )
      ( f5 RESET_B ) ( f6 RESET_B ) ( f7 RESET_B ) ( u_request_sync/first_stage$_DFF_PN0_ RESET_B )
      ( u_request_sync/second_stage$_DFF_PN0_ RESET_B ) ;
    - low ( tie_low L_LO ) ( f7 SCE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SCD ) ;
    - f0_q ( f0 Q ) ( f1 SCD ) ;
    - f1_q ( f1 Q ) ( f2 SCD ) ;
    - f2_q ( f2 Q ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( f3 SCD ) ;
    - f3_q ( f3 Q ) ( f4 SCD ) ;
    - f4_q ( f4 Q ) ( f5 SCD ) ;
    - f5_q ( f5 Q ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_request_sync/second_stage$_DFF_PN0_ SCD ) ;
    - second_q ( u_request_sync/second_stage$_DFF_PN0_ Q ) ( u_request_sync/first_stage$_DFF_PN0_ SCD ) ;
    - first_q ( u_request_sync/first_stage$_DFF_PN0_ Q ) ( u_request_sync/second_stage$_DFF_PN0_ D )
      ( PIN scan_out[2] ) ;
    - request ( f7 Q ) ( u_request_sync/first_stage$_DFF_PN0_ D ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( f6 SCD ) ;
    - f6_q ( f6 Q ) ( PIN scan_out[3] ) ;
END NETS
END DESIGN
