VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - ab ( u_and Y ) ( first D ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 300 * ) ;
    - c ( PIN c ) ( u_buffer A ) + USE SIGNAL
      + ROUTED M2 ( 100 400 ) ( 300 * )
      NEW M1 ( 300 400 ) ( * 409 ) ;
END NETS
END DESIGN
