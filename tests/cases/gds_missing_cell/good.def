VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_check ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 1 ;
    - kept INVx1_ASAP7_75t_R + PLACED ( 4320 4320 ) N ;
END COMPONENTS
END DESIGN
