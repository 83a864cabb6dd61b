VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 62500 ) ;
COMPONENTS 1 ;
    - out_buf sg13g2_buf_1 + PLACED ( 10000 10000 ) N ;
END COMPONENTS
DESIGN im2c_n16 ;
END DESIGN
