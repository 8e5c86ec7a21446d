VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - ab ( u_and Y ) ( eco1_2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 250 * ) ;
    - c ( PIN c ) ( u_buffer A ) + USE SIGNAL
      + ROUTED M2 ( 100 400 ) ( 300 * ) ;
    - eco1_n2 ( eco1_2 Y ) ( first D ) + USE SIGNAL
      + ROUTED M3 ( 250 200 ) ( * 300 ) ;
END NETS
END DESIGN
