VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN im2c ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1754400 1107540 ) ;
ROW ROW_0 CoreSite 10080 168420 N DO 3613 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_bank0.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIRM ( 10080 11340 ) FS ;
    - u_bank1.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIRM ( 1041490 11340 ) FS ;
    - u_history.u_mem RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 10080 977420 ) N ;
    - u_rx_window.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIRM ( 959840 1031840 ) N ;
    - u_sync.meta sg13g2_sdfrbpq_1 + PLACED ( 800000 168420 ) N ;
    - u_sync.q sg13g2_sdfrbpq_1 + PLACED ( 810000 168420 ) N ;
    - u_other sg13g2_sdfrbpq_1 + PLACED ( 820000 168420 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 805000 168420 ) N ;
    - gate1 sg13g2_and2_1 + PLACED ( 806000 168420 ) N ;
END COMPONENTS
PINS 3 ;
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
NETS 7 ;
    - clk_dsp ( PIN clk_dsp ) ( u_sync.meta CLK ) ( u_sync.q CLK ) ( u_other CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_sync.meta SCD ) + USE SIGNAL
      + ROUTED Metal2 ( 880960 0 ) ( * 168420 ) ;
    - meta ( u_sync.meta Q ) ( hold1 A ) ( gate1 A ) ( u_sync.q D ) + USE SIGNAL
      + ROUTED Metal2 ( 800000 170000 ) ( 806000 * ) ;
    - hold_out ( hold1 X ) ( u_sync.q SCD ) + USE SIGNAL ;
    - gated ( gate1 X ) ( u_other D ) + USE SIGNAL ;
    - q ( u_sync.q Q ) ( u_other SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_other Q ) + USE SIGNAL ;
END NETS
END DESIGN
