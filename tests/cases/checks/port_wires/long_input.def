VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN long_input ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 480000 113400 ) ;
ROW ROW_0 CoreSite 0 37800 N DO 1000 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - input_register sg13g2_dfrbp_1 + PLACED ( 393600 37800 ) N ;
    - output_buffer sg13g2_buf_2 + PLACED ( 419520 37800 ) N ;
END COMPONENTS
PINS 3 ;
    - clock + NET clock + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 400320 360 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 45720 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 479640 40100 ) N ;
END PINS
NETS 3 ;
    - clock ( PIN clock ) ( input_register CLK ) + USE CLOCK
      + ROUTED Metal2 ( 400320 360 ) ( * 39480 )
      NEW Metal1 ( 400320 39480 ) Via1_XY ;
    - data_in ( PIN data_in ) ( input_register D ) + USE SIGNAL
      + ROUTED Metal3 ( 480 45720 ) ( 394030 * )
      NEW Metal2 ( 394030 45720 ) ( * 39270 )
      NEW Metal2 ( 394030 45720 ) Via2_YX
      NEW Metal1 ( 394030 39270 ) Via1_XY ;
    - data_out ( PIN data_out ) ( output_buffer X ) + USE SIGNAL
      + ROUTED Metal2 ( 420620 39000 ) ( * 40100 )
      NEW Metal3 ( 420620 40100 ) ( 479520 * )
      NEW Metal2 ( 420620 40100 ) Via2_YX
      NEW Metal1 ( 420620 39000 ) Via1_YY ;
END NETS
END DESIGN
