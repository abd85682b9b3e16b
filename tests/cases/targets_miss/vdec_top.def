VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vdec_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 250000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_engine0 vdec_engine + FIXED ( 10000 130000 ) N ;
    - u_engine1 vdec_engine + FIXED ( 10000 30000 ) FS ;
    - u_engine2 vdec_engine + FIXED ( 190000 130000 ) N ;
    - u_engine3 vdec_engine + FIXED ( 190000 30000 ) FS ;
    - buffer0 BUFx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) FS ;
    - buffer1 BUFx2_ASAP7_75t_SL + PLACED ( 1620 1080 ) FS ;
    - buffer2 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) FS ;
    - buffer3 BUFx2_ASAP7_75t_SL + PLACED ( 2700 1080 ) FS ;
END COMPONENTS
PINS 4 ;
    - sym_valid + NET sym_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20000 ) N ;
    - dec_valid + NET dec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 400000 20000 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100000 250000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 200000 0 ) N ;
END PINS
END DESIGN
