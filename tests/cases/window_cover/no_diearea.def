VERSION 5.8 ;
DESIGN two_by_two ;
UNITS DISTANCE MICRONS 1000 ;
ROW top core 0 10000 N DO 100 BY 1 STEP 200 0 ;
ROW bottom core 8000 0 FS DO 60 BY 1 STEP 200 0 ;
COMPONENTS 2 ;
    - memory table + FIXED ( 2000 2000 ) N + HALO 1000 1000 1000 1000 ;
    - logic cell + PLACED ( 8000 0 ) FS ;
END COMPONENTS
NETS 1 ;
    - data ( logic A ) ( memory D )
      + ROUTED M2 ( 5000 15000 ) ( 15000 * ) M2_M1 ( * 5000 )
      NEW M3 ( 1000 1000 ) RECT ( -10 -10 10 10 )
      NEW M4 ( 2000 1000 ) VIRTUAL ( 9000 1000 ) ( 9000 3000 )
      + USE SIGNAL ;
END NETS
END DESIGN
