VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpf_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1360000 3000000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2791 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 2982120 FS DO 2791 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - sram_0 RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 554880 113400 ) N ;
    - u_diffuser/_100_ sg13g2_buf_1 + PLACED ( 20160 11340 ) N ;
    - u_diffuser/hold1 sg13g2_dlygate4sd3_1 + PLACED ( 30240 11340 ) N ;
    - u_diffuser/hold2 sg13g2_dlygate4sd3_1 + PLACED ( 40320 11340 ) N ;
END COMPONENTS
END DESIGN
