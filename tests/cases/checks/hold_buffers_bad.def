# Two hold buffers in 1.15 um2 of logic
VERSION 5.8 ;
DESIGN raffia_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5000 ) ;
COMPONENTS 9 ;
- u_datapath.a_reg SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_datapath.b_reg SDFHx1_ASAP7_75t_R + PLACED ( 2970 1080 ) N ;
- u_datapath.sum FAx1_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
- hold12 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6480 1080 ) N ;
- hold13 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7020 1080 ) N ;
- rebuffer4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7560 1080 ) N ;
- TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 1080 ) N ;
- FILLER_0_1 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 8100 1080 ) N ;
- u_datapath.u_table_b0_l0.u_macro fakeregfile_64x64 + FIXED ( 10000 0 ) N ;
END COMPONENTS
END DESIGN
