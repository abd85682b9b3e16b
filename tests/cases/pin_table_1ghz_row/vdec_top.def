VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vdec_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 405648 185760 ) ;
PINS 259 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -91809 ) ( 800 91809 )
        + LAYER M9 ( -7050 -91809 ) ( -5450 91809 )
        + LAYER M9 ( -13300 -91809 ) ( -11700 91809 )
        + LAYER M9 ( -19550 -91809 ) ( -17950 91809 )
        + LAYER M9 ( -25800 -91809 ) ( -24200 91809 )
        + LAYER M9 ( -32050 -91809 ) ( -30450 91809 )
        + LAYER M9 ( -38300 -91809 ) ( -36700 91809 )
        + LAYER M9 ( -44550 -91809 ) ( -42950 91809 )
        + LAYER M9 ( -50800 -91809 ) ( -49200 91809 )
        + LAYER M9 ( -57050 -91809 ) ( -55450 91809 )
        + LAYER M9 ( -63300 -91809 ) ( -61700 91809 )
        + LAYER M9 ( -69550 -91809 ) ( -67950 91809 )
        + LAYER M9 ( -75800 -91809 ) ( -74200 91809 )
        + LAYER M9 ( -82050 -91809 ) ( -80450 91809 )
        + LAYER M9 ( -88300 -91809 ) ( -86700 91809 )
        + LAYER M9 ( -94550 -91809 ) ( -92950 91809 )
        + LAYER M9 ( -100800 -91809 ) ( -99200 91809 )
        + LAYER M9 ( -107050 -91809 ) ( -105450 91809 )
        + LAYER M9 ( -113300 -91809 ) ( -111700 91809 )
        + LAYER M9 ( -119550 -91809 ) ( -117950 91809 )
        + LAYER M9 ( -125800 -91809 ) ( -124200 91809 )
        + LAYER M9 ( -132050 -91809 ) ( -130450 91809 )
        + LAYER M9 ( -138300 -91809 ) ( -136700 91809 )
        + LAYER M9 ( -144550 -91809 ) ( -142950 91809 )
        + LAYER M9 ( -150800 -91809 ) ( -149200 91809 )
        + LAYER M9 ( -157050 -91809 ) ( -155450 91809 )
        + LAYER M9 ( -163300 -91809 ) ( -161700 91809 )
        + LAYER M9 ( -169550 -91809 ) ( -167950 91809 )
        + LAYER M9 ( -175800 -91809 ) ( -174200 91809 )
        + LAYER M9 ( -182050 -91809 ) ( -180450 91809 )
        + LAYER M9 ( -188300 -91809 ) ( -186700 91809 )
        + LAYER M9 ( -194550 -91809 ) ( -192950 91809 )
        + LAYER M9 ( -200800 -91809 ) ( -199200 91809 )
        + LAYER M9 ( -207050 -91809 ) ( -205450 91809 )
        + LAYER M9 ( -213300 -91809 ) ( -211700 91809 )
        + LAYER M9 ( -219550 -91809 ) ( -217950 91809 )
        + LAYER M9 ( -225800 -91809 ) ( -224200 91809 )
        + LAYER M9 ( -232050 -91809 ) ( -230450 91809 )
        + LAYER M9 ( -238300 -91809 ) ( -236700 91809 )
        + LAYER M9 ( -244550 -91809 ) ( -242950 91809 )
        + LAYER M9 ( -250800 -91809 ) ( -249200 91809 )
        + LAYER M9 ( -257050 -91809 ) ( -255450 91809 )
        + LAYER M9 ( -263300 -91809 ) ( -261700 91809 )
        + LAYER M9 ( -269550 -91809 ) ( -267950 91809 )
        + LAYER M9 ( -275800 -91809 ) ( -274200 91809 )
        + LAYER M9 ( -282050 -91809 ) ( -280450 91809 )
        + LAYER M9 ( -288300 -91809 ) ( -286700 91809 )
        + LAYER M9 ( -294550 -91809 ) ( -292950 91809 )
        + LAYER M9 ( -300800 -91809 ) ( -299200 91809 )
        + LAYER M9 ( -307050 -91809 ) ( -305450 91809 )
        + LAYER M9 ( -313300 -91809 ) ( -311700 91809 )
        + LAYER M9 ( -319550 -91809 ) ( -317950 91809 )
        + LAYER M9 ( -325800 -91809 ) ( -324200 91809 )
        + LAYER M9 ( -332050 -91809 ) ( -330450 91809 )
        + LAYER M9 ( -338300 -91809 ) ( -336700 91809 )
        + LAYER M9 ( -344550 -91809 ) ( -342950 91809 )
        + LAYER M9 ( -350800 -91809 ) ( -349200 91809 )
        + LAYER M9 ( -357050 -91809 ) ( -355450 91809 )
        + LAYER M9 ( -363300 -91809 ) ( -361700 91809 )
        + LAYER M9 ( -369550 -91809 ) ( -367950 91809 )
        + LAYER M9 ( -375800 -91809 ) ( -374200 91809 )
        + LAYER M9 ( -382050 -91809 ) ( -380450 91809 )
        + LAYER M9 ( -388300 -91809 ) ( -386700 91809 )
        + LAYER M9 ( -394550 -91809 ) ( -392950 91809 )
        + FIXED ( 403680 92880 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -91809 ) ( 800 91809 )
        + LAYER M9 ( -7050 -91809 ) ( -5450 91809 )
        + LAYER M9 ( -13300 -91809 ) ( -11700 91809 )
        + LAYER M9 ( -19550 -91809 ) ( -17950 91809 )
        + LAYER M9 ( -25800 -91809 ) ( -24200 91809 )
        + LAYER M9 ( -32050 -91809 ) ( -30450 91809 )
        + LAYER M9 ( -38300 -91809 ) ( -36700 91809 )
        + LAYER M9 ( -44550 -91809 ) ( -42950 91809 )
        + LAYER M9 ( -50800 -91809 ) ( -49200 91809 )
        + LAYER M9 ( -57050 -91809 ) ( -55450 91809 )
        + LAYER M9 ( -63300 -91809 ) ( -61700 91809 )
        + LAYER M9 ( -69550 -91809 ) ( -67950 91809 )
        + LAYER M9 ( -75800 -91809 ) ( -74200 91809 )
        + LAYER M9 ( -82050 -91809 ) ( -80450 91809 )
        + LAYER M9 ( -88300 -91809 ) ( -86700 91809 )
        + LAYER M9 ( -94550 -91809 ) ( -92950 91809 )
        + LAYER M9 ( -100800 -91809 ) ( -99200 91809 )
        + LAYER M9 ( -107050 -91809 ) ( -105450 91809 )
        + LAYER M9 ( -113300 -91809 ) ( -111700 91809 )
        + LAYER M9 ( -119550 -91809 ) ( -117950 91809 )
        + LAYER M9 ( -125800 -91809 ) ( -124200 91809 )
        + LAYER M9 ( -132050 -91809 ) ( -130450 91809 )
        + LAYER M9 ( -138300 -91809 ) ( -136700 91809 )
        + LAYER M9 ( -144550 -91809 ) ( -142950 91809 )
        + LAYER M9 ( -150800 -91809 ) ( -149200 91809 )
        + LAYER M9 ( -157050 -91809 ) ( -155450 91809 )
        + LAYER M9 ( -163300 -91809 ) ( -161700 91809 )
        + LAYER M9 ( -169550 -91809 ) ( -167950 91809 )
        + LAYER M9 ( -175800 -91809 ) ( -174200 91809 )
        + LAYER M9 ( -182050 -91809 ) ( -180450 91809 )
        + LAYER M9 ( -188300 -91809 ) ( -186700 91809 )
        + LAYER M9 ( -194550 -91809 ) ( -192950 91809 )
        + LAYER M9 ( -200800 -91809 ) ( -199200 91809 )
        + LAYER M9 ( -207050 -91809 ) ( -205450 91809 )
        + LAYER M9 ( -213300 -91809 ) ( -211700 91809 )
        + LAYER M9 ( -219550 -91809 ) ( -217950 91809 )
        + LAYER M9 ( -225800 -91809 ) ( -224200 91809 )
        + LAYER M9 ( -232050 -91809 ) ( -230450 91809 )
        + LAYER M9 ( -238300 -91809 ) ( -236700 91809 )
        + LAYER M9 ( -244550 -91809 ) ( -242950 91809 )
        + LAYER M9 ( -250800 -91809 ) ( -249200 91809 )
        + LAYER M9 ( -257050 -91809 ) ( -255450 91809 )
        + LAYER M9 ( -263300 -91809 ) ( -261700 91809 )
        + LAYER M9 ( -269550 -91809 ) ( -267950 91809 )
        + LAYER M9 ( -275800 -91809 ) ( -274200 91809 )
        + LAYER M9 ( -282050 -91809 ) ( -280450 91809 )
        + LAYER M9 ( -288300 -91809 ) ( -286700 91809 )
        + LAYER M9 ( -294550 -91809 ) ( -292950 91809 )
        + LAYER M9 ( -300800 -91809 ) ( -299200 91809 )
        + LAYER M9 ( -307050 -91809 ) ( -305450 91809 )
        + LAYER M9 ( -313300 -91809 ) ( -311700 91809 )
        + LAYER M9 ( -319550 -91809 ) ( -317950 91809 )
        + LAYER M9 ( -325800 -91809 ) ( -324200 91809 )
        + LAYER M9 ( -332050 -91809 ) ( -330450 91809 )
        + LAYER M9 ( -338300 -91809 ) ( -336700 91809 )
        + LAYER M9 ( -344550 -91809 ) ( -342950 91809 )
        + LAYER M9 ( -350800 -91809 ) ( -349200 91809 )
        + LAYER M9 ( -357050 -91809 ) ( -355450 91809 )
        + LAYER M9 ( -363300 -91809 ) ( -361700 91809 )
        + LAYER M9 ( -369550 -91809 ) ( -367950 91809 )
        + LAYER M9 ( -375800 -91809 ) ( -374200 91809 )
        + LAYER M9 ( -382050 -91809 ) ( -380450 91809 )
        + LAYER M9 ( -388300 -91809 ) ( -386700 91809 )
        + LAYER M9 ( -394550 -91809 ) ( -392950 91809 )
        + FIXED ( 401080 92880 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 206796 185718 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 207084 185718 ) N ;
    - dec_chan[0] + NET dec_chan[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 96684 ) N ;
    - dec_chan[1] + NET dec_chan[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 96780 ) N ;
    - dec_count[0] + NET dec_count[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 93036 ) N ;
    - dec_count[1] + NET dec_count[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 92844 ) N ;
    - dec_count[2] + NET dec_count[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 94380 ) N ;
    - dec_count[3] + NET dec_count[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 96300 ) N ;
    - dec_count[4] + NET dec_count[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 94860 ) N ;
    - dec_count[5] + NET dec_count[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 95628 ) N ;
    - dec_data[0] + NET dec_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 94956 ) N ;
    - dec_data[10] + NET dec_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 92748 ) N ;
    - dec_data[11] + NET dec_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 96108 ) N ;
    - dec_data[12] + NET dec_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 95436 ) N ;
    - dec_data[13] + NET dec_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 94092 ) N ;
    - dec_data[14] + NET dec_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 96012 ) N ;
    - dec_data[15] + NET dec_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 94284 ) N ;
    - dec_data[16] + NET dec_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 93132 ) N ;
    - dec_data[17] + NET dec_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 92652 ) N ;
    - dec_data[18] + NET dec_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 95244 ) N ;
    - dec_data[19] + NET dec_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 93708 ) N ;
    - dec_data[1] + NET dec_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 92556 ) N ;
    - dec_data[20] + NET dec_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 96204 ) N ;
    - dec_data[21] + NET dec_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 94572 ) N ;
    - dec_data[22] + NET dec_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 97164 ) N ;
    - dec_data[23] + NET dec_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 94668 ) N ;
    - dec_data[24] + NET dec_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 94188 ) N ;
    - dec_data[25] + NET dec_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 95052 ) N ;
    - dec_data[26] + NET dec_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 94476 ) N ;
    - dec_data[27] + NET dec_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 96972 ) N ;
    - dec_data[28] + NET dec_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 92460 ) N ;
    - dec_data[29] + NET dec_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 93228 ) N ;
    - dec_data[2] + NET dec_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 93804 ) N ;
    - dec_data[30] + NET dec_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 96396 ) N ;
    - dec_data[31] + NET dec_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 95916 ) N ;
    - dec_data[3] + NET dec_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 95820 ) N ;
    - dec_data[4] + NET dec_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 95340 ) N ;
    - dec_data[5] + NET dec_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 92940 ) N ;
    - dec_data[6] + NET dec_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 97260 ) N ;
    - dec_data[7] + NET dec_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 93420 ) N ;
    - dec_data[8] + NET dec_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 96492 ) N ;
    - dec_data[9] + NET dec_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 93324 ) N ;
    - dec_last + NET dec_last + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 97068 ) N ;
    - dec_ready + NET dec_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 96588 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 405606 96876 ) N ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 24780 185718 ) N ;
    - fabric_rst_n + NET fabric_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 24684 185718 ) N ;
    - haddr[0] + NET haddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 18924 185718 ) N ;
    - haddr[10] + NET haddr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 19596 185718 ) N ;
    - haddr[11] + NET haddr[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 19692 185718 ) N ;
    - haddr[1] + NET haddr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 18828 185718 ) N ;
    - haddr[2] + NET haddr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 19788 185718 ) N ;
    - haddr[3] + NET haddr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 19884 185718 ) N ;
    - haddr[4] + NET haddr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 19500 185718 ) N ;
    - haddr[5] + NET haddr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 19980 185718 ) N ;
    - haddr[6] + NET haddr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20076 185718 ) N ;
    - haddr[7] + NET haddr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 19404 185718 ) N ;
    - haddr[8] + NET haddr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 19308 185718 ) N ;
    - haddr[9] + NET haddr[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 19212 185718 ) N ;
    - hburst[0] + NET hburst[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1932 185718 ) N ;
    - hburst[1] + NET hburst[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1836 185718 ) N ;
    - hburst[2] + NET hburst[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1740 185718 ) N ;
    - hmastlock + NET hmastlock + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1644 185718 ) N ;
    - hprot[0] + NET hprot[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1548 185718 ) N ;
    - hprot[1] + NET hprot[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1452 185718 ) N ;
    - hprot[2] + NET hprot[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1356 185718 ) N ;
    - hprot[3] + NET hprot[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1260 185718 ) N ;
    - hrdata[0] + NET hrdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 24588 185718 ) N ;
    - hrdata[10] + NET hrdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 24492 185718 ) N ;
    - hrdata[11] + NET hrdata[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 24396 185718 ) N ;
    - hrdata[12] + NET hrdata[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 24300 185718 ) N ;
    - hrdata[13] + NET hrdata[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 24204 185718 ) N ;
    - hrdata[14] + NET hrdata[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 24108 185718 ) N ;
    - hrdata[15] + NET hrdata[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 24012 185718 ) N ;
    - hrdata[16] + NET hrdata[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 23916 185718 ) N ;
    - hrdata[17] + NET hrdata[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 23820 185718 ) N ;
    - hrdata[18] + NET hrdata[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 23724 185718 ) N ;
    - hrdata[19] + NET hrdata[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 23628 185718 ) N ;
    - hrdata[1] + NET hrdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 23532 185718 ) N ;
    - hrdata[20] + NET hrdata[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 23436 185718 ) N ;
    - hrdata[21] + NET hrdata[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 23340 185718 ) N ;
    - hrdata[22] + NET hrdata[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 23244 185718 ) N ;
    - hrdata[23] + NET hrdata[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 23148 185718 ) N ;
    - hrdata[24] + NET hrdata[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 23052 185718 ) N ;
    - hrdata[25] + NET hrdata[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22956 185718 ) N ;
    - hrdata[26] + NET hrdata[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22860 185718 ) N ;
    - hrdata[27] + NET hrdata[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22764 185718 ) N ;
    - hrdata[28] + NET hrdata[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22668 185718 ) N ;
    - hrdata[29] + NET hrdata[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22572 185718 ) N ;
    - hrdata[2] + NET hrdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22476 185718 ) N ;
    - hrdata[30] + NET hrdata[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22380 185718 ) N ;
    - hrdata[31] + NET hrdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22284 185718 ) N ;
    - hrdata[3] + NET hrdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22188 185718 ) N ;
    - hrdata[4] + NET hrdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22092 185718 ) N ;
    - hrdata[5] + NET hrdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21996 185718 ) N ;
    - hrdata[6] + NET hrdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21900 185718 ) N ;
    - hrdata[7] + NET hrdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21804 185718 ) N ;
    - hrdata[8] + NET hrdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21708 185718 ) N ;
    - hrdata[9] + NET hrdata[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21612 185718 ) N ;
    - hready + NET hready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20940 185718 ) N ;
    - hreadyout + NET hreadyout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21516 185718 ) N ;
    - hresp + NET hresp + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21420 185718 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20844 185718 ) N ;
    - hsize[0] + NET hsize[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 18732 185718 ) N ;
    - hsize[1] + NET hsize[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 18540 185718 ) N ;
    - hsize[2] + NET hsize[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 18636 185718 ) N ;
    - htrans[0] + NET htrans[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1164 185718 ) N ;
    - htrans[1] + NET htrans[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20748 185718 ) N ;
    - hwdata[0] + NET hwdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21324 185718 ) N ;
    - hwdata[10] + NET hwdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21228 185718 ) N ;
    - hwdata[11] + NET hwdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21132 185718 ) N ;
    - hwdata[12] + NET hwdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21036 185718 ) N ;
    - hwdata[13] + NET hwdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20652 185718 ) N ;
    - hwdata[14] + NET hwdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20556 185718 ) N ;
    - hwdata[15] + NET hwdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20460 185718 ) N ;
    - hwdata[16] + NET hwdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20364 185718 ) N ;
    - hwdata[17] + NET hwdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20268 185718 ) N ;
    - hwdata[18] + NET hwdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20172 185718 ) N ;
    - hwdata[19] + NET hwdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 19116 185718 ) N ;
    - hwdata[1] + NET hwdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 19020 185718 ) N ;
    - hwdata[20] + NET hwdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 18444 185718 ) N ;
    - hwdata[21] + NET hwdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 18348 185718 ) N ;
    - hwdata[22] + NET hwdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 18252 185718 ) N ;
    - hwdata[23] + NET hwdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 18156 185718 ) N ;
    - hwdata[24] + NET hwdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 18060 185718 ) N ;
    - hwdata[25] + NET hwdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 17964 185718 ) N ;
    - hwdata[26] + NET hwdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 17868 185718 ) N ;
    - hwdata[27] + NET hwdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 17772 185718 ) N ;
    - hwdata[28] + NET hwdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 17676 185718 ) N ;
    - hwdata[29] + NET hwdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 17580 185718 ) N ;
    - hwdata[2] + NET hwdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 17484 185718 ) N ;
    - hwdata[30] + NET hwdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 17388 185718 ) N ;
    - hwdata[31] + NET hwdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 17292 185718 ) N ;
    - hwdata[3] + NET hwdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 17196 185718 ) N ;
    - hwdata[4] + NET hwdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 17100 185718 ) N ;
    - hwdata[5] + NET hwdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 17004 185718 ) N ;
    - hwdata[6] + NET hwdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 16908 185718 ) N ;
    - hwdata[7] + NET hwdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 16812 185718 ) N ;
    - hwdata[8] + NET hwdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 16716 185718 ) N ;
    - hwdata[9] + NET hwdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 16620 185718 ) N ;
    - hwrite + NET hwrite + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 16524 185718 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 16428 185718 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 213324 185718 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 205260 185718 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 214860 185718 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 214764 185718 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 214668 185718 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 214572 185718 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 214476 185718 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 214380 185718 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 206988 185718 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 206892 185718 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 207180 185718 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 205356 185718 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 205452 185718 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 205548 185718 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 205644 185718 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 205740 185718 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 205836 185718 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 205932 185718 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 214284 185718 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 213420 185718 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 207276 185718 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 206028 185718 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 213516 185718 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 213612 185718 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 213708 185718 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 213804 185718 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 213900 185718 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 213996 185718 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 211692 185718 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 211596 185718 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 211788 185718 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 206124 185718 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 206220 185718 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 206316 185718 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 206412 185718 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 206508 185718 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 206604 185718 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 206700 185718 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 214092 185718 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 214188 185718 ) N ;
    - sym_chan[0] + NET sym_chan[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 94956 ) N ;
    - sym_chan[1] + NET sym_chan[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 94860 ) N ;
    - sym_count[0] + NET sym_count[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 96396 ) N ;
    - sym_count[1] + NET sym_count[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 96300 ) N ;
    - sym_count[2] + NET sym_count[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 95244 ) N ;
    - sym_count[3] + NET sym_count[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 95148 ) N ;
    - sym_count[4] + NET sym_count[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 93900 ) N ;
    - sym_data[0] + NET sym_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 89100 ) N ;
    - sym_data[10] + NET sym_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 90732 ) N ;
    - sym_data[11] + NET sym_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 88044 ) N ;
    - sym_data[12] + NET sym_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 83436 ) N ;
    - sym_data[13] + NET sym_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 89964 ) N ;
    - sym_data[14] + NET sym_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 87084 ) N ;
    - sym_data[15] + NET sym_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 93324 ) N ;
    - sym_data[16] + NET sym_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 83532 ) N ;
    - sym_data[17] + NET sym_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 87564 ) N ;
    - sym_data[18] + NET sym_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 86796 ) N ;
    - sym_data[19] + NET sym_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 91980 ) N ;
    - sym_data[1] + NET sym_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 92268 ) N ;
    - sym_data[20] + NET sym_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 84012 ) N ;
    - sym_data[21] + NET sym_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 92748 ) N ;
    - sym_data[22] + NET sym_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 85452 ) N ;
    - sym_data[23] + NET sym_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 86316 ) N ;
    - sym_data[24] + NET sym_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 87468 ) N ;
    - sym_data[25] + NET sym_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 87852 ) N ;
    - sym_data[26] + NET sym_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 85068 ) N ;
    - sym_data[27] + NET sym_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 92652 ) N ;
    - sym_data[28] + NET sym_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 89772 ) N ;
    - sym_data[29] + NET sym_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 96204 ) N ;
    - sym_data[2] + NET sym_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 92364 ) N ;
    - sym_data[30] + NET sym_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 83628 ) N ;
    - sym_data[31] + NET sym_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 83724 ) N ;
    - sym_data[32] + NET sym_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 91308 ) N ;
    - sym_data[33] + NET sym_data[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 90924 ) N ;
    - sym_data[34] + NET sym_data[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 90540 ) N ;
    - sym_data[35] + NET sym_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 88332 ) N ;
    - sym_data[36] + NET sym_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 84780 ) N ;
    - sym_data[37] + NET sym_data[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 84204 ) N ;
    - sym_data[38] + NET sym_data[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 89484 ) N ;
    - sym_data[39] + NET sym_data[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 90636 ) N ;
    - sym_data[3] + NET sym_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 96108 ) N ;
    - sym_data[40] + NET sym_data[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 90828 ) N ;
    - sym_data[41] + NET sym_data[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 93420 ) N ;
    - sym_data[42] + NET sym_data[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 93516 ) N ;
    - sym_data[43] + NET sym_data[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 89580 ) N ;
    - sym_data[44] + NET sym_data[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 85260 ) N ;
    - sym_data[45] + NET sym_data[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 93804 ) N ;
    - sym_data[46] + NET sym_data[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 84108 ) N ;
    - sym_data[47] + NET sym_data[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 84300 ) N ;
    - sym_data[48] + NET sym_data[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 91404 ) N ;
    - sym_data[49] + NET sym_data[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 83916 ) N ;
    - sym_data[4] + NET sym_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 85164 ) N ;
    - sym_data[50] + NET sym_data[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 96012 ) N ;
    - sym_data[51] + NET sym_data[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 95340 ) N ;
    - sym_data[52] + NET sym_data[52] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 84972 ) N ;
    - sym_data[53] + NET sym_data[53] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 89388 ) N ;
    - sym_data[54] + NET sym_data[54] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 89004 ) N ;
    - sym_data[55] + NET sym_data[55] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 95916 ) N ;
    - sym_data[56] + NET sym_data[56] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 88140 ) N ;
    - sym_data[57] + NET sym_data[57] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 94668 ) N ;
    - sym_data[58] + NET sym_data[58] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 83820 ) N ;
    - sym_data[59] + NET sym_data[59] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 92076 ) N ;
    - sym_data[5] + NET sym_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 93708 ) N ;
    - sym_data[60] + NET sym_data[60] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 86700 ) N ;
    - sym_data[61] + NET sym_data[61] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 86604 ) N ;
    - sym_data[62] + NET sym_data[62] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 92172 ) N ;
    - sym_data[63] + NET sym_data[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 85932 ) N ;
    - sym_data[6] + NET sym_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 93612 ) N ;
    - sym_data[7] + NET sym_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 88524 ) N ;
    - sym_data[8] + NET sym_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 94764 ) N ;
    - sym_data[9] + NET sym_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 86124 ) N ;
    - sym_first + NET sym_first + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 95052 ) N ;
    - sym_last + NET sym_last + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 93996 ) N ;
    - sym_ready + NET sym_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 96492 ) N ;
    - sym_valid + NET sym_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 96588 ) N ;
END PINS
END DESIGN
