VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1000 BY 1 STEP 54 0 ;
TRACKS X 16 DO 937 STEP 64 LAYER M7 ;
COMPONENTS 3 ;
    - u_walker.u_group0.u_macro fakeram_256x64 + FIXED ( 10000 4000 ) E ;
    - u_walker.state_q DFFHQNx1_ASAP7_75t_L + PLACED ( 9000 2430 ) N ;
    - _100_ BUFx2_ASAP7_75t_L + PLACED ( 30000 2160 ) FS ;
END COMPONENTS
PINS 3 ;
    - ing_valid + NET ing_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 25000 ) N ;
    - eg_valid + NET eg_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 26000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 50000 ) N ;
END PINS
NETS 3 ;
    - ing_valid ( PIN ing_valid ) ( u_walker.state_q D ) + USE SIGNAL ;
    - eg_valid ( PIN eg_valid ) ( _100_ Y ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_walker.state_q CLK ) + USE SIGNAL ;
END NETS
END DESIGN
