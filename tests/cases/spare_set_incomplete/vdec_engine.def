VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vdec_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 24 ;
    - spare_0_flop SDFHx1_ASAP7_75t_L + FIXED ( 3024 5130 ) FS ;
    - spare_0_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 4374 5130 ) FS ;
    - spare_0_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 4536 5130 ) FS ;
    - spare_0_mux AO22x1_ASAP7_75t_L + FIXED ( 4698 5130 ) FS ;
    - spare_0_inverter1 INVx1_ASAP7_75t_L + FIXED ( 3024 5400 ) N ;
    - spare_0_inverter2 INVx1_ASAP7_75t_L + FIXED ( 3186 5400 ) N ;
    - spare_0_buffer BUFx2_ASAP7_75t_L + FIXED ( 3348 5400 ) N ;
    - spare_0_nand NAND2x1_ASAP7_75t_L + FIXED ( 3618 5400 ) N ;
    - spare_0_nor NOR2x1_ASAP7_75t_L + FIXED ( 3942 5400 ) N ;
    - spare_0_aoi AOI22x1_ASAP7_75t_L + FIXED ( 4266 5400 ) N ;
    - spare_0_oai OAI22x1_ASAP7_75t_L + FIXED ( 4806 5400 ) N ;
    - spare_1_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 51354 5130 ) FS ;
    - spare_1_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 51516 5130 ) FS ;
    - spare_1_mux AO22x1_ASAP7_75t_L + FIXED ( 51678 5130 ) FS ;
    - spare_1_inverter1 INVx1_ASAP7_75t_L + FIXED ( 50004 5400 ) N ;
    - spare_1_inverter2 INVx1_ASAP7_75t_L + FIXED ( 50166 5400 ) N ;
    - spare_1_buffer BUFx2_ASAP7_75t_L + FIXED ( 50328 5400 ) N ;
    - spare_1_nand NAND2x1_ASAP7_75t_L + FIXED ( 50598 5400 ) N ;
    - spare_1_nor NOR2x1_ASAP7_75t_L + FIXED ( 50922 5400 ) N ;
    - spare_1_aoi AOI22x1_ASAP7_75t_L + FIXED ( 51246 5400 ) N ;
    - spare_1_oai OAI22x1_ASAP7_75t_L + FIXED ( 51786 5400 ) N ;
    - near_west INVx1_ASAP7_75t_R + PLACED ( 4104 9720 ) N ;
    - middle INVx1_ASAP7_75t_R + PLACED ( 12042 5940 ) N ;
    - east INVx1_ASAP7_75t_R + PLACED ( 52002 9720 ) N ;
END COMPONENTS
NETS 4 ;
    - spare_0_tie_low_out ( spare_0_tie_low L ) ( spare_0_flop CLK ) ( spare_0_flop D ) ( spare_0_flop SE ) ( spare_0_flop SI )
      ( spare_0_inverter1 A ) ( spare_0_inverter2 A ) ( spare_0_nand A ) ( spare_0_nand B ) ( spare_0_aoi A1 ) ( spare_0_aoi A2 )
      ( spare_0_aoi B1 ) ( spare_0_aoi B2 ) ( spare_0_oai A1 ) ( spare_0_oai A2 ) ( spare_0_oai B1 ) ( spare_0_oai B2 ) + USE SIGNAL ;
    - spare_0_tie_high_out ( spare_0_tie_high H ) ( spare_0_mux A1 ) ( spare_0_mux A2 ) ( spare_0_mux B1 ) ( spare_0_mux B2 )
      ( spare_0_buffer A ) ( spare_0_nor A ) ( spare_0_nor B ) + USE SIGNAL ;
    - spare_1_tie_low_out ( spare_1_tie_low L )
      ( spare_1_inverter1 A ) ( spare_1_inverter2 A ) ( spare_1_nand A ) ( spare_1_nand B ) ( spare_1_aoi A1 ) ( spare_1_aoi A2 )
      ( spare_1_aoi B1 ) ( spare_1_aoi B2 ) ( spare_1_oai A1 ) ( spare_1_oai A2 ) ( spare_1_oai B1 ) ( spare_1_oai B2 ) + USE SIGNAL ;
    - spare_1_tie_high_out ( spare_1_tie_high H ) ( spare_1_mux A1 ) ( spare_1_mux A2 ) ( spare_1_mux B1 ) ( spare_1_mux B2 )
      ( spare_1_buffer A ) ( spare_1_nor A ) ( spare_1_nor B ) + USE SIGNAL ;
END NETS
END DESIGN
