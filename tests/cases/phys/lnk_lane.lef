VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lnk_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 56 BY 90 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 27.964 89.9 28.036 90 ;
    END
  END core_clk
  PIN lane_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 45.0 0.1 45.072 ;
    END
  END lane_in
  PIN lane_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 55.9 45.0 56 45.072 ;
    END
  END lane_out
END lnk_lane

END LIBRARY
