VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpf_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1360000 1545000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2791 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1527120 FS DO 2791 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - sram_0 RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 554880 113400 ) N ;
    - sram_1 RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 554880 327420 ) FS ;
    - sram_2 RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 554880 601920 ) N ;
    - sram_3 RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 554880 815940 ) S ;
END COMPONENTS
PINS 4 ;
    - fmw_valid + NET fmw_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal4 ( -150 0 ) ( 150 1000 ) + PLACED ( 600000 500 ) N ;
    - pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -150 0 ) ( 150 1000 ) + PLACED ( 700000 500 ) N ;
    - err_in_valid + NET err_in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( 0 -150 ) ( 1000 150 ) + PLACED ( 500 772800 ) N ;
    - err_out_valid + NET err_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER TopMetal1 ( -1000 -150 ) ( 0 150 ) + PLACED ( 1359500 900060 ) N ;
END PINS
NETS 4 ;
    - fmw_valid ( PIN fmw_valid ) ;
    - pix_valid ( PIN pix_valid ) ;
    - err_in_valid ( PIN err_in_valid ) ;
    - err_out_valid ( PIN err_out_valid ) ;
END NETS
END DESIGN
