VERSION 5.8 ;
DESIGN bridge ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - old ( drv Y ) ( far A ) ( side A ) + USE SIGNAL
      + ROUTED M1 ( 100 100 ) VIA12
      NEW M2 ( 100 100 ) VIA23
      NEW M3 ( 100 100 ) VIA34
      NEW M4 ( 100 100 ) ( 300 * )
      NEW M4 ( 300 100 ) VIA45
      NEW M5 ( 300 100 ) ( * 200 )
      NEW M5 ( 300 200 ) VIA56
      NEW M6 ( 300 200 ) ( 800 * )
      NEW M5 ( 800 200 ) VIA56
      NEW M5 ( 800 100 ) ( * 200 )
      NEW M5 ( 800 200 ) RECT ( -12 -49 12 0 )
      NEW M4 ( 800 100 ) VIA45
      NEW M4 ( 800 100 ) ( 900 * )
      NEW M3 ( 900 100 ) VIA34
      NEW M2 ( 900 100 ) VIA23
      NEW M1 ( 900 100 ) VIA12
      NEW M2 ( 100 100 ) ( 100 40 )
      NEW M1 ( 100 40 ) VIA12 ;
    - other ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 10 10 ) ( 50 * ) ;
END NETS
END DESIGN
