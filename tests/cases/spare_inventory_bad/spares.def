# ==========================================================================
# spares.def -- spare clusters with a resized and a removed spare
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbx_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 113400 113400 ) ;
COMPONENTS 8 ;
    - spare_c00_r0_sdfhx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 20034 16470 ) N ;
    - spare_c00_r0_nand2x1_1 NAND2x1_ASAP7_75t_R + PLACED ( 21384 16470 ) N ;
    - spare_c00_r0_tielox1_2 TIELOx1_ASAP7_75t_R + PLACED ( 21708 16470 ) N ;
    - spare_c00_r0_tiehix1_3 TIEHIx1_ASAP7_75t_R + PLACED ( 21870 16470 ) N ;
    - spare_c01_r0_sdfhx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 48006 16470 ) N ;
    - spare_c01_r0_nand2x1_1 NAND2x2_ASAP7_75t_R + PLACED ( 49356 16470 ) N ;
    - spare_c01_r0_tiehix1_3 TIEHIx1_ASAP7_75t_R + PLACED ( 49896 16470 ) N ;
    - spare_c01_r0_tielox1_4 TIELOx1_ASAP7_75t_R + PLACED ( 50058 16470 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_c00_r0_tielo ( spare_c00_r0_tielox1_2 L ) ( spare_c00_r0_sdfhx1_0 D ) ( spare_c00_r0_sdfhx1_0 SE ) ( spare_c00_r0_sdfhx1_0 SI ) ( spare_c00_r0_sdfhx1_0 CLK ) ( spare_c00_r0_nand2x1_1 A ) ( spare_c00_r0_nand2x1_1 B ) + USE SIGNAL ;
    - spare_c01_r0_tielo ( spare_c01_r0_tielox1_4 L ) ( spare_c01_r0_sdfhx1_0 D ) ( spare_c01_r0_sdfhx1_0 SE ) ( spare_c01_r0_sdfhx1_0 SI ) ( spare_c01_r0_sdfhx1_0 CLK ) ( spare_c01_r0_nand2x1_1 A ) ( spare_c01_r0_nand2x1_1 B ) + USE SIGNAL ;
END NETS
END DESIGN
