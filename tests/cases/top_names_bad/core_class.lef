VERSION 5.8 ;

MACRO im2c_n16
  CLASS CORE ;
  SIZE 100 BY 62.5 ;
  PIN clk_dsp
    DIRECTION INPUT ;
    PORT
      CLASS CORE ;
      LAYER Metal2 ;
        RECT 50 0 50.2 0.4 ;
    END
  END clk_dsp
END im2c_n16

END LIBRARY
