VERSION 5.8 ;
DESIGN ddrc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 243352 153715 ) ;
PINS 2 ;
    - apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 33420 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42 83052 ) N ;
END PINS
END DESIGN
