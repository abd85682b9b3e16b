MACRO vdec_engine
  SIZE 178.254 BY 85.860 ;
  PIN core_clk
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 88.212 0.000 88.236 0.084 ;
    END
  END core_clk
END vdec_engine
