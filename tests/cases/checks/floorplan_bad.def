# Strip of 2:1 with macros out of place, pins on wrong edges and a mixed chain ending on a synchronizer
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN raffia_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 48330 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- u_datapath.u_table_b0_l0.u_macro fakeregfile_64x64 + FIXED ( 20000 1080 ) FS ;
- u_datapath.u_table_b0_l1.u_macro fakeregfile_64x64 + FIXED ( 24000 20000 ) N ;
- u_datapath.u_table_b1_l0.u_macro fakeregfile_64x64 + FIXED ( 30000 20600 ) N ;
- u_clk_dpd_mux.u_cell AO22x1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- u_pclk_mux.u_cell AO22x1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
- u_datapath.sample_reg SDFHx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
- u_apb_regs.lag_reg SDFHx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
- u_prst_sync.stage_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
- u_datapath.valid_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
- u_datapath.chain_buffer BUFx2_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
END COMPONENTS
PINS 9 ;
- clk_dpd + NET clk_dpd + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -36 ) ( 12 36 ) + PLACED ( 12 10000 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -36 ) ( 12 36 ) + PLACED ( 12 11000 ) N ;
- scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -36 ) ( 12 36 ) + PLACED ( 12 12000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -36 ) ( 12 36 ) + PLACED ( 12 13000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -36 ) ( 12 36 ) + PLACED ( 12 14000 ) N ;
- cfr_valid + NET cfr_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M8 ( -12 -36 ) ( 12 36 ) + PLACED ( 12 15000 ) N ;
- dac_valid + NET dac_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -36 ) ( 12 36 ) + PLACED ( 12 16000 ) N ;
- apb_pready + NET apb_pready + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -36 -12 ) ( 36 12 ) + PLACED ( 50000 49988 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M9 ( -500 -12 ) ( 500 12 ) + PLACED ( 50000 49988 ) N ;
END PINS
NETS 10 ;
- clk_dpd ( PIN clk_dpd ) ( u_clk_dpd_mux.u_cell A1 ) + USE CLOCK ;
- pclk ( PIN pclk ) ( u_pclk_mux.u_cell A1 ) + USE CLOCK ;
- scan_clk ( PIN scan_clk ) ( u_clk_dpd_mux.u_cell B1 ) ( u_pclk_mux.u_cell B1 ) + USE CLOCK ;
- clk_dpd_root ( u_clk_dpd_mux.u_cell Y ) ( u_datapath.sample_reg CLK ) ( u_prst_sync.stage_reg\[0\] CLK ) ( u_datapath.valid_reg CLK ) + USE CLOCK ;
- pclk_root ( u_pclk_mux.u_cell Y ) ( u_apb_regs.lag_reg CLK ) + USE CLOCK ;
- scan_in[0] ( PIN scan_in[0] ) ( u_datapath.sample_reg SI ) + USE SIGNAL ;
- chain_1 ( u_datapath.sample_reg QN ) ( u_datapath.chain_buffer A ) + USE SIGNAL ;
- chain_2 ( u_datapath.chain_buffer Y ) ( u_apb_regs.lag_reg SI ) + USE SIGNAL ;
- chain_3 ( u_apb_regs.lag_reg QN ) ( u_prst_sync.stage_reg\[0\] SI ) + USE SIGNAL ;
- scan_out[0] ( u_prst_sync.stage_reg\[0\] QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
