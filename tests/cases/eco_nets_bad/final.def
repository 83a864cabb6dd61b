VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - u_a sg13g2_buf_1 + PLACED ( 1000 3780 ) N ;
    - u_b sg13g2_buf_1 + PLACED ( 5480 3780 ) N ;
    - u_c sg13g2_inv_1 + PLACED ( 9000 3780 ) FS ;
    - u_d sg13g2_buf_1 + PLACED ( 14000 3780 ) N ;
END COMPONENTS
NETS 3 ;
    - n_ab ( u_a X ) ( u_b A ) + USE SIGNAL
      + ROUTED Metal2 ( 1200 4000 ) ( 5700 * ) ;
    - n_bc ( u_b X ) ( u_c A ) + USE SIGNAL
      + ROUTED Metal3 ( 5200 4000 ) ( 9200 * ) ;
    - n_c ( u_c Y ) ( u_d A ) + USE SIGNAL ;
END NETS
END DESIGN
