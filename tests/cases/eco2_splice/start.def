VERSION 5.8 ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - driver BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - load INVx2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - spare INVx2_ASAP7_75t_R + FIXED ( 8000 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - kept ( driver Y ) ( load A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1200 ) ( 5100 * ) ;
    - tie ( spare A ) + USE SIGNAL ;
END NETS
END DESIGN
