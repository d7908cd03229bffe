VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 4 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL ;
    - b ( u8 Y ) ( u9 A ) + USE SIGNAL
      + ROUTED M3 ( 300 300 ) ( * 700 )
      NEW M3 ( 300 700 ) VIA34 ;
    - c ( u3 Y ) ( u4 A )
      ( u7 A ) + USE SIGNAL
      + ROUTED M2 ( 200 300 ) ( 900 * )
      NEW M2 ( 900 300 ) VIA23
      NEW M2 ( 900 300 ) ( 1200 * ) ;
    - d ( u5 Y ) ( u6 A ) + USE SIGNAL ;
END NETS
END DESIGN
