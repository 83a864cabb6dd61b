VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
END sg13g2_buf_1

MACRO im2c
  CLASS BLOCK ;
  SIZE 100 BY 62.5 ;
  PIN clk_dsp
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      CLASS CORE ;
      LAYER Metal2 ;
        RECT 50 0 50.2 0.4 ;
    END
  END clk_dsp
END im2c

END LIBRARY
