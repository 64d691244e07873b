# Placed floorplan that breaks the rules
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pau ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 78650 N DO 1700 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_rob_l2_lo.u_regfile fakeregfile_128x64 + FIXED ( 85000 40000 ) N ;
    - u_olt_way0.u_regfile fakeregfile_128x64 + FIXED ( 30001 10000 ) N ;
    - stray_cell INVx1_ASAP7_75t_R + PLACED ( 90000 78650 ) N ;
END COMPONENTS
PINS 2 ;
    - l0_tx_valid + NET l0_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 99988 20000 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 95000 79988 ) N ;
END PINS
NETS 2 ;
    - l0_tx_valid ( PIN l0_tx_valid ) ( stray_cell Y ) + USE SIGNAL ;
    - apb_psel ( PIN apb_psel ) ( stray_cell A ) + USE SIGNAL ;
END NETS
END DESIGN
