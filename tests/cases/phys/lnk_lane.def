VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lnk_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21060 6480 ) ;

ROW ROW_0 asap7sc7p5t 540 540 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 370 BY 1 STEP 54 0 ;

COMPONENTS 1 ;
- core_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 540 ) N ;
END COMPONENTS

PINS 3 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
- lane_in + NET lane_in + DIRECTION INPUT + USE SIGNAL ;
- lane_out + NET lane_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 3 ;
- core_clk ( PIN core_clk ) ( core_flop CLK ) + USE CLOCK ;
- lane_in ( PIN lane_in ) ( core_flop D ) ;
- lane_out ( PIN lane_out ) ( core_flop QN ) ;
END NETS

END DESIGN
