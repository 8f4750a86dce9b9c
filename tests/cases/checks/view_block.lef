VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO view_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.800 BY 10.800 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.988 0.000 1.012 0.400 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.428 0.000 2.452 0.400 ;
    END
  END rst_n
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.868 0.000 3.892 0.400 ;
    END
  END enable
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.308 0.000 5.332 0.400 ;
    END
  END din
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.748 0.000 6.772 0.400 ;
    END
  END dout
  PIN flag
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.188 0.000 8.212 0.400 ;
    END
  END flag
END view_block

END LIBRARY
