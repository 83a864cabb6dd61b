VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 4 ;
    - first_reg sg13g2_sdfrbpq_1 + PLACED ( 1000 3780 ) N ;
    - hold14325 sg13g2_dlygate4sd3_1 + PLACED ( 10000 3780 ) N ;
    - scan_next_reg sg13g2_sdfrbpq_1 + PLACED ( 20000 3780 ) N ;
    - data_next_reg sg13g2_sdfrbpq_1 + PLACED ( 20000 7560 ) N ;
END COMPONENTS
NETS 2 ;
    - first_q ( first_reg Q ) ( hold14325 A ) + USE SIGNAL ;
    - held ( hold14325 X ) ( scan_next_reg SCD ) ( data_next_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
