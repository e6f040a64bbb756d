VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kingfisher ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2580000 2580000 ) ;
ROW core_row_0 CoreSite 452640 453600 N DO 3489 BY 1 STEP 480 0 ;
ROW core_row_1 CoreSite 452640 2124360 FS DO 3489 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
- u_core.g_bank\[0\].u_bank.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 938480 888300 ) N ;
- u_core.g_bank\[1\].u_bank.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 938480 1035720 ) FS ;
- u_core.g_bank\[2\].u_bank.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 938480 1315440 ) N ;
- u_core.g_bank\[3\].u_bank.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 938480 1462860 ) N ;
- u_core.g_bank\[4\].u_bank.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 938480 1742580 ) N ;
- u_core.g_bank\[5\].u_bank.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 938480 1890000 ) FS ;
- g_w_in_data\[0\].u_pad sg13g2_IOPadIn + FIXED ( 140000 460000 ) W ;
- u_pad_w_in_clk sg13g2_IOPadIn + FIXED ( 140000 540000 ) W ;
- g_w_in_data\[1\].u_pad sg13g2_IOPadIn + FIXED ( 140000 620000 ) W ;
- u_pad_vdd_west sg13g2_IOPadVdd + FIXED ( 140000 700000 ) W ;
- u_core.stray_inverter sg13g2_inv_1 + PLACED ( 2000160 2000000 ) N ;
END COMPONENTS
PINS 3 ;
- w_in_data[0] + NET w_in_data[0] + DIRECTION INPUT + USE SIGNAL ;
- w_in_clk + NET w_in_clk + DIRECTION INPUT + USE SIGNAL ;
- w_in_data[1] + NET w_in_data[1] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
- w_in_data[0] ( PIN w_in_data[0] ) ( g_w_in_data\[0\].u_pad pad ) ;
- w_in_clk ( PIN w_in_clk ) ( u_pad_w_in_clk pad ) ;
- w_in_data[1] ( PIN w_in_data[1] ) ( g_w_in_data\[1\].u_pad pad ) ;
- w_in_data_core ( g_w_in_data\[0\].u_pad p2c ) ( u_core.stray_inverter A )
  + ROUTED Metal3 ( 2050000 2050000 ) ( 2300000 * )
  NEW TopMetal1 ( 600000 500000 ) ( * 900000 ) ;
END NETS
END DESIGN
