VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# two faults: the outline is 2 um wider than the stream, and ret_cost has no pin
MACRO ibc_lane
  FOREIGN ibc_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 12 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1 9.9 1.1 10 ;
    END
  END clk
  PIN bc_cmd
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2 9.9 2.1 10 ;
    END
  END bc_cmd
END ibc_lane

END LIBRARY
