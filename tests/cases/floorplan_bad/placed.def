VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN im2c ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1754400 1107540 ) ;
ROW ROW_0 CoreSite 10080 168420 N DO 3613 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 172200 FS DO 3613 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_bank0.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIRM ( 10080 11340 ) N ;
    - u_bank1.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIRM ( 1041490 11340 ) FS ;
    - u_history.u_mem RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 10080 977420 ) N ;
    - u_rx_window.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIRM ( 959840 1031840 ) N ;
    - u_front.flop_a sg13g2_sdfrbpq_1 + PLACED ( 800000 168420 ) N ;
    - u_front.flop_b sg13g2_dfrbpq_1 + PLACED ( 900000 168420 ) N ;
END COMPONENTS
PINS 4 ;
    - tx_i[0] + NET tx_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 880000 0 ) N ;
    - clk_dsp + NET clk_dsp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 880480 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 880960 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 881440 0 ) N ;
END PINS
NETS 4 ;
    - clk_dsp ( PIN clk_dsp ) ( u_front.flop_a CLK ) ( u_front.flop_b CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_front.flop_a SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_front.flop_a Q ) + USE SIGNAL ;
    - tx_i[0] ( PIN tx_i[0] ) ( u_front.flop_b D ) + USE SIGNAL ;
END NETS
END DESIGN
