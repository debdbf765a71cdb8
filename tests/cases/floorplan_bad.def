VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 100000 ) ;
COMPONENTS 2 ;
    - u_macro fakeram7_256x32 + PLACED ( 20000 20000 ) FS ;
    - u_cell INVx1_ASAP7_75t_R + PLACED ( 30000 30240 ) N ;
END COMPONENTS
PINS 2 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -24 ) ( 100 24 )
        + PLACED ( 159900 50000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 -100 ) ( 24 100 )
        + PLACED ( 80000 100 ) N ;
END PINS
NETS 2 ;
    - req_valid ( PIN req_valid ) ( u_cell A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_macro clk ) + USE SIGNAL ;
END NETS
END DESIGN
