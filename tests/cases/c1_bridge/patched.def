VERSION 5.8 ;
DESIGN bridge ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - old ( drv Y ) ( side A ) + USE SIGNAL ;
    - new ( far A ) ( inv Y ) + USE SIGNAL ;
    - other ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 10 10 ) ( 50 * ) ;
END NETS
END DESIGN
