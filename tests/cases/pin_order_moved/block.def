VERSION 5.8 ;
DESIGN moraine_fmt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3748320 952560 ) ;
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1600 -820 ) ( 1600 820 )
        + FIXED ( 3676680 951740 ) N ;
    - nrz_rx_data[0] + NET nrz_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 553440 360 ) N ;
    - bc_full + NET bc_full + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3747960 401940 ) N ;
END PINS
END DESIGN
