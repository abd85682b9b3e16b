VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vdec_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - inverter0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) FS ;
    - inverter1 INVx1_ASAP7_75t_SL + PLACED ( 1620 1080 ) FS ;
    - inverter2 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) FS ;
    - inverter3 INVx1_ASAP7_75t_SL + PLACED ( 2700 1080 ) FS ;
    - inverter4 INVx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) FS ;
    - inverter5 INVx1_ASAP7_75t_SL + PLACED ( 3780 1080 ) FS ;
    - inverter6 INVx1_ASAP7_75t_SL + PLACED ( 4320 1080 ) FS ;
    - inverter7 INVx1_ASAP7_75t_SL + PLACED ( 4860 1080 ) FS ;
    - inverter8 INVx1_ASAP7_75t_SL + PLACED ( 5400 1080 ) FS ;
    - inverter9 INVx1_ASAP7_75t_SL + PLACED ( 5940 1080 ) FS ;
    - inverter10 INVx1_ASAP7_75t_SL + PLACED ( 6480 1080 ) FS ;
    - inverter11 INVx1_ASAP7_75t_SL + PLACED ( 7020 1080 ) FS ;
    - inverter12 INVx1_ASAP7_75t_SL + PLACED ( 7560 1080 ) FS ;
    - inverter13 INVx1_ASAP7_75t_SL + PLACED ( 8100 1080 ) FS ;
    - inverter14 INVx1_ASAP7_75t_SL + PLACED ( 8640 1080 ) FS ;
    - inverter15 INVx1_ASAP7_75t_SL + PLACED ( 9180 1080 ) FS ;
    - inverter16 INVx1_ASAP7_75t_SL + PLACED ( 9720 1080 ) FS ;
    - inverter17 INVx1_ASAP7_75t_SL + PLACED ( 10260 1080 ) FS ;
    - inverter18 INVx1_ASAP7_75t_SL + PLACED ( 10800 1080 ) FS ;
    - inverter19 INVx1_ASAP7_75t_SL + PLACED ( 11340 1080 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
