VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 1855000 ) ;
ROW ROW_0 CoreSite 5280 7560 N DO 6238 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_partition_0 bpf_partition + FIXED ( 5000 110000 ) N ;
    - u_partition_1 bpf_partition + FIXED ( 1425000 110000 ) N ;
    - u_video_in/_200_ sg13g2_buf_1 + PLACED ( 1380000 500000 ) N ;
    - u_video_in/hold7 sg13g2_dlygate4sd3_1 + PLACED ( 20160 7560 ) N ;
    - u_video_in/hold8 sg13g2_dlygate4sd3_1 + PLACED ( 30240 7560 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 100000 1700000 ) ( 400000 * ) ;
    - VSS + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 100000 1713000 ) ( 400000 * ) ;
END SPECIALNETS
END DESIGN
