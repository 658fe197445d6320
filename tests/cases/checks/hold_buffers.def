VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 15120 ) ;
COMPONENTS 5 ;
    - register sg13g2_dfrbpq_1 + PLACED ( 960 3780 ) N ;
    - logic sg13g2_nand2_1 + PLACED ( 20160 3780 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 960 7560 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 9600 7560 ) FS ;
    - input3 sg13g2_dlygate4sd1_1 + PLACED ( 18240 7560 ) FS ;
END COMPONENTS
END DESIGN
