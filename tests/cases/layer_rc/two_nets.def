VERSION 5.8 ;
DESIGN layer_rc_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 2 ;
    - a ( u1 X ) ( u2 A )
      + ROUTED Metal2 ( 1000 1000 ) ( * 61000 ) Via2_VH
      NEW Metal3 ( 1000 61000 ) ( 31000 * ) ;
    - b ( u3 X ) ( u4 A )
      + ROUTED Metal4 ( 5000 5000 ) ( * 45000 ) ;
END NETS
END DESIGN
