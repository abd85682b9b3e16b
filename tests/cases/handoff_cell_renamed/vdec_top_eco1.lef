# an abstract of the ECO written under its hand-off name, which a chip
# that places the cell vdec_top cannot take
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO vdec_top_eco1
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 405.648 BY 185.76 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 202.8 185.688 202.824 185.76 ;
    END
  END core_clk
END vdec_top_eco1
END LIBRARY
