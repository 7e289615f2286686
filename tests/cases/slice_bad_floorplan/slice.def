# ==========================================================================
# slice.def -- placed slice outline with planted floorplan faults
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbx_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 113400 113400 ) ;
ROW ROW_0 asap7sc7p5t 270 270 N DO 2090 BY 1 STEP 54 0 ;
ROW ROW_417_2 asap7sc7p5t 19008 112860 FS DO 1395 BY 1 STEP 54 0 ;
TRACKS X 116 DO 1416 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 1416 STEP 80 LAYER Pad ;
TRACKS X 116 DO 1416 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 1416 STEP 80 LAYER M9 ;
TRACKS X 116 DO 1416 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 1416 STEP 80 LAYER M8 ;
TRACKS X 16 DO 1772 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 1772 STEP 64 LAYER M7 ;
TRACKS X 60 DO 2361 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 1772 STEP 64 LAYER M6 ;
TRACKS X 12 DO 2363 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 2363 STEP 48 LAYER M5 ;
TRACKS X 45 DO 3149 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 2363 STEP 48 LAYER M4 ;
TRACKS X 9 DO 3150 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 3150 STEP 36 LAYER M3 ;
TRACKS X 9 DO 3150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3150 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 420 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 420 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 420 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 420 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 420 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 420 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 419 STEP 270 LAYER M2 ;
TRACKS X 9 DO 3150 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 3150 STEP 36 LAYER M1 ;
VIAS 10 ;
    - via1_2_112860_18_1_3135_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 3135  ;
    - via1_2_94122_18_1_2614_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 2614  ;
    - via1_2_54972_18_1_1527_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 1527  ;
    - via1_2_75330_18_1_2092_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 2092  ;
    - via1_2_26730_18_1_742_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 742  ;
    - via1_2_7938_18_1_220_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 220  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 12 ;
    - busy_q$_SDFF_PN0_ SDFHx1_ASAP7_75t_R + PLACED ( 49356 5670 ) FN ;
    - cmd_arg_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 51084 14310 ) N ;
    - cmd_arg_q\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 50976 11610 ) N ;
    - spare_c00_r0_sdfhx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 30024 20250 ) N ;
    - spare_c00_r0_tielox1_1 TIELOx1_ASAP7_75t_R + PLACED ( 31428 20250 ) N ;
    - spare_c01_r0_sdfhx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 60048 20250 ) N ;
    - u_data_banks/g_bank\[0\].u_sram/u_macro fakeram_256x64 + FIXED ( 270 49488 ) FN + HALO 2000 2000 2000 2000 ;
    - u_data_banks/g_bank\[1\].u_sram/u_macro fakeram_256x64 + FIXED ( 270 7488 ) FN + HALO 2000 2000 2000 2000 ;
    - u_data_banks/g_bank\[2\].u_sram/u_macro fakeram_256x64 + FIXED ( 96390 71088 ) N + HALO 2000 2000 2000 2000 ;
    - u_data_banks/g_bank\[3\].u_sram/u_macro fakeram_256x64 + FIXED ( 96390 29088 ) FN + HALO 2000 2000 2000 2000 ;
    - u_home/u_masks/u_macro fakeram7_256x32 + FIXED ( 76032 8928 ) N ;
    - u_watch/u_values/u_macro fakeram7_128x64 + FIXED ( 270 91488 ) FN + HALO 2000 2000 2000 2000 ;
END COMPONENTS
PINS 12 ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 45900 96 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 56700 96 ) N ;
    - hreq_valid + NET hreq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 60780 96 ) N ;
    - hupd_valid + NET hupd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 80460 96 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 24060 113304 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 64236 96 ) N ;
    - wake_valid + NET wake_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 20604 113304 ) N ;
    - xreq_valid + NET xreq_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 26220 96 ) N ;
    - xupd_valid + NET xupd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -96 ) ( 12 96 )
        + FIXED ( 6540 96 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 57900 96 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 58140 96 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 58380 96 ) N ;
END PINS
NETS 13 ;
    - cmd_valid ( PIN cmd_valid ) ( spare_c01_r0_sdfhx1_0 D ) + USE SIGNAL ;
    - spare_c00_r0_tielo ( spare_c00_r0_tielox1_1 L ) ( spare_c00_r0_sdfhx1_0 D ) ( spare_c00_r0_sdfhx1_0 SE ) ( spare_c00_r0_sdfhx1_0 SI ) ( spare_c00_r0_sdfhx1_0 CLK ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( cmd_arg_q\[1\]$_DFF_P_ CLK ) ( cmd_arg_q\[0\]$_DFF_P_ CLK ) ( busy_q$_SDFF_PN0_ CLK ) ( spare_c01_r0_sdfhx1_0 CLK ) ( u_watch/u_values/u_macro clk ) ( u_home/u_masks/u_macro clk ) ( u_data_banks/g_bank\[3\].u_sram/u_macro clk )
      ( u_data_banks/g_bank\[2\].u_sram/u_macro clk ) ( u_data_banks/g_bank\[1\].u_sram/u_macro clk ) ( u_data_banks/g_bank\[0\].u_sram/u_macro clk ) + USE CLOCK ;
    - hreq_valid ( PIN hreq_valid ) + USE SIGNAL ;
    - hupd_valid ( PIN hupd_valid ) + USE SIGNAL ;
    - req_valid ( PIN req_valid ) + USE SIGNAL ;
    - rsp_valid ( PIN rsp_valid ) + USE SIGNAL ;
    - wake_valid ( PIN wake_valid ) + USE SIGNAL ;
    - xreq_valid ( PIN xreq_valid ) + USE SIGNAL ;
    - xupd_valid ( PIN xupd_valid ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( busy_q$_SDFF_PN0_ SE ) ( cmd_arg_q\[0\]$_DFF_P_ SE ) ( spare_c01_r0_sdfhx1_0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( busy_q$_SDFF_PN0_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( busy_q$_SDFF_PN0_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
