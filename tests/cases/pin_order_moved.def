VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpa_ink ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 114264 66150 ) ;
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 57132 66108 ) N ;
    - px_valid + NET px_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20028 66108 ) N ;
    - eg_valid + NET eg_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60012 42 ) N ;
END PINS
END DESIGN
