VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mixed_leaf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 37800 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 7560 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 11340 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 15120 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - clock_buffer sg13g2_buf_4 + PLACED ( 9600 3780 ) N ;
    - tree_buffer sg13g2_buf_4 + PLACED ( 28800 3780 ) N ;
    - clock_gate sg13g2_slgcp_1 + PLACED ( 9600 7560 ) FS ;
    - register_first sg13g2_dfrbp_1 + PLACED ( 2400 11340 ) N ;
    - register_second sg13g2_dfrbp_1 + PLACED ( 24000 11340 ) N ;
    - register_third sg13g2_dfrbp_1 + PLACED ( 24000 15120 ) FS ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 720 )
        + FIXED ( 10080 0 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 0 ) ( 100 720 )
        + FIXED ( 20000 0 ) N ;
END PINS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( clock_buffer A ) + USE CLOCK
      + ROUTED Metal4 ( 10080 0 ) ( 10080 5000 ) ;
    - clock_mixed ( clock_buffer X ) ( register_first CLK ) ( tree_buffer A ) + USE CLOCK
      + ROUTED Metal2 ( 12000 5000 ) ( 29500 5000 )
      NEW Metal3 ( 12000 5000 ) ( 12000 13000 ) ;
    - clock_leaf ( tree_buffer X ) ( register_second CLK ) ( clock_gate CLK ) + USE CLOCK
      + ROUTED Metal3 ( 31000 5000 ) ( 31000 13000 )
      NEW Metal2 ( 31000 9000 ) ( 11000 9000 ) ;
    - gated_leaf ( clock_gate GCLK ) ( register_third CLK ) + USE CLOCK
      + ROUTED Metal3 ( 16000 8500 ) ( 16000 16500 )
      NEW Metal3 ( 16000 16500 ) ( 26000 16500 ) ;
    - enable ( PIN enable ) ( clock_gate GATE ) + USE SIGNAL
      + ROUTED Metal3 ( 20000 0 ) ( 20000 8000 ) ;
END NETS
END DESIGN
