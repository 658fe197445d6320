VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wide_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1400000 800000 ) ;
COMPONENTS 5 ;
    - u_west_north quadrant + FIXED ( 10000 412000 ) N ;
    - u_west_south quadrant + FIXED ( 10000 10000 ) FS ;
    - u_east_north quadrant + FIXED ( 910000 422000 ) FN ;
    - u_east_south quadrant + FIXED ( 910000 10000 ) S ;
    - u_memory column_memory + FIXED ( 600000 350000 ) N ;
END COMPONENTS
END DESIGN
