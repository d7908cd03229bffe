VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
BLOCKAGES 1 ;
    - LAYER M1 RECT ( 0 0 ) ( 100 100 ) ;
END BLOCKAGES
NETS 3 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 500 * )
      NEW M1 ( 100 100 ) VIA12 ;
    - c ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 200 300 ) ( 900 * )
      NEW M2 ( 900 300 ) VIA23 ;
    - d ( u5 Y ) ( u6 A ) + USE SIGNAL ;
END NETS
END DESIGN
