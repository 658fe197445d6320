VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN three_faults ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 37800 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 7560 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 11340 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - clock_buffer sg13g2_buf_4 + PLACED ( 9600 3780 ) N ;
    - clock_gate sg13g2_slgcp_1 + PLACED ( 28800 3780 ) N ;
    - register sg13g2_dfrbp_1 + PLACED ( 4800 11340 ) N ;
    - selector sg13g2_mux4_1 + PLACED ( 18720 11340 ) N ;
    - tie sg13g2_tiehi + PLACED ( 38400 11340 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 720 )
        + FIXED ( 10080 0 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 0 ) ( 100 720 )
        + FIXED ( 30000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 1420 + SHAPE STRIPE ( 0 32520 ) ( 48000 32520 ) ;
END SPECIALNETS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( clock_buffer A ) + USE CLOCK
      + ROUTED Metal4 ( 10080 0 ) ( 10080 5000 ) ;
    - clock_root ( clock_buffer X ) ( clock_gate CLK ) + USE CLOCK
      + ROUTED Metal4 ( 12000 5000 ) ( 12000 20000 )
      NEW Metal2 ( 12000 20000 ) ( 29500 20000 )
      NEW Metal4 ( 29500 20000 ) ( 29500 5000 ) ;
    - clock_leaf ( clock_gate GCLK ) ( register CLK ) + USE CLOCK
      + ROUTED Metal3 ( 30000 6000 ) ( 30000 13000 )
      NEW Metal3 ( 30000 13000 ) ( 6000 13000 ) ;
    - enable ( PIN enable ) ( clock_gate GATE ) + USE SIGNAL
      + ROUTED Metal3 ( 30000 0 ) ( 30000 5000 ) ;
END NETS
END DESIGN
