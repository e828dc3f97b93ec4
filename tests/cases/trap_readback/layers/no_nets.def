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
END SPECIALNETS
END DESIGN
