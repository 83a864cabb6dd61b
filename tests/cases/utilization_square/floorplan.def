VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 10080 15120 N DO 2041 BY 1 STEP 480 0 ;
ROW ROW_249 CoreSite 10080 956340 FS DO 2041 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_window RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 10080 15120 ) N ;
    - first_inverter sg13g2_inv_1 + PLACED ( 10080 200340 ) N ;
    - first_flop sg13g2_dfrbpq_1 + PLACED ( 20160 200340 ) N ;
END COMPONENTS
END DESIGN
