VERSION 5.8 ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - driver BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - load INVx2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - spare INVx2_ASAP7_75t_R + FIXED ( 8000 1080 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - kept + ROUTED M2 36 ( 1200 1200 ) ( 5100 * ) ;
END SPECIALNETS
NETS 3 ;
    - kept ( driver Y ) ( load A ) + USE SIGNAL ;
    - tie + USE SIGNAL ;
    - probe ( load Y ) ( spare A ) + USE SIGNAL ;
END NETS
END DESIGN
