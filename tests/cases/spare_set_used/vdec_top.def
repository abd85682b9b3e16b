VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vdec_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 11 ;
    - spare_0_flop SDFHx1_ASAP7_75t_L + FIXED ( 3024 5130 ) FS ;
    - spare_0_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 4374 5130 ) FS ;
    - spare_0_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 4536 5130 ) FS ;
    - spare_0_nand NAND2x1_ASAP7_75t_L + FIXED ( 3024 5400 ) N ;
    - spare_1_flop SDFHx1_ASAP7_75t_L + FIXED ( 50004 5130 ) FS ;
    - spare_1_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 51354 5130 ) FS ;
    - spare_1_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 51516 5130 ) FS ;
    - spare_1_nand NAND2x1_ASAP7_75t_L + FIXED ( 50004 5400 ) N ;
    - west INVx1_ASAP7_75t_R + PLACED ( 4104 9720 ) N ;
    - middle INVx1_ASAP7_75t_R + PLACED ( 12042 5940 ) N ;
    - east INVx1_ASAP7_75t_R + PLACED ( 52002 9720 ) N ;
END COMPONENTS
NETS 6 ;
    - spare_0_tie_low_out ( spare_0_tie_low L ) ( spare_0_flop CLK ) ( spare_0_flop SE ) ( spare_0_flop SI )
      ( spare_0_nand A ) ( spare_0_nand B ) + USE SIGNAL ;
    - spare_0_tie_high_out ( spare_0_tie_high H ) + USE SIGNAL ;
    - west_out ( west Y ) ( spare_0_flop D ) + USE SIGNAL ;
    - middle_in ( spare_0_nand Y ) ( middle A ) + USE SIGNAL ;
    - spare_1_tie_low_out ( spare_1_tie_low L ) ( spare_1_flop CLK ) ( spare_1_flop D ) ( spare_1_flop SE )
      ( spare_1_flop SI ) ( spare_1_nand A ) ( spare_1_nand B ) + USE SIGNAL ;
    - spare_1_tie_high_out ( spare_1_tie_high H ) + USE SIGNAL ;
END NETS
END DESIGN
