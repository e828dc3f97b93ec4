VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
    - VIA12_test + RECT M1 ( -10 -10 ) ( 10 10 ) + RECT V1 ( -5 -5 ) ( 5 5 ) + RECT M2 ( -10 -10 ) ( 10 10 ) ;
END VIAS
COMPONENTS 2 ;
    - a INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - b INVx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 5000 ) ( 10000 5000 ) ;
END SPECIALNETS
NETS 2 ;
    - n1 ( a Y ) ( b A )
      + ROUTED M1 ( 1100 1100 ) ( 1100 2100 ) VIA12_test
      NEW M2 ( 1100 2100 ) ( 5100 * ) ;
    - n2 ( b Y )
      + ROUTED M1 ( 5200 1100 ) ( 5300 * ) ;
END NETS
END DESIGN
