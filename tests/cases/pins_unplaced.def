VERSION 5.8 ;
DESIGN ptu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 334584 223020 ) ;
PINS 2 ;
    - req0_valid + NET req0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 96396 ) N ;
    - req0_ready + NET req0_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 ) ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 167292 111510 ) ( 334584 223020 ) ;
END BLOCKAGES
END DESIGN
