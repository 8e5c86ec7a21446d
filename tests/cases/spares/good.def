VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 10800 ) ;
ROW ROW_0 core 0 0 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 core 0 270 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_2 core 0 540 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_3 core 0 810 FS DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 29 ;
    - spare_c00_inv_1 INVx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - spare_c00_inv_2 INVx2_ASAP7_75t_R + PLACED ( 1350 0 ) N ;
    - spare_c00_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - spare_c00_buf_2 BUFx2_ASAP7_75t_R + PLACED ( 1944 0 ) N ;
    - spare_c00_delay HB4xp67_ASAP7_75t_R + PLACED ( 2322 0 ) N ;
    - spare_c00_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - spare_c00_nand2_2 NAND2x1_ASAP7_75t_R + PLACED ( 1404 270 ) FS ;
    - spare_c00_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 1728 270 ) FS ;
    - spare_c00_nor2_2 NOR2x1_ASAP7_75t_R + PLACED ( 2052 270 ) FS ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_R + PLACED ( 2376 270 ) FS ;
    - spare_c00_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 2538 270 ) FS ;
    - spare_c00_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - spare_c00_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 1566 540 ) N ;
    - spare_c00_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 2052 540 ) N ;
    - spare_c00_flop SDFHx1_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
    - u_logic_0 AND2x2_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - u_logic_1 AND2x2_ASAP7_75t_R + PLACED ( 8100 270 ) FS ;
    - u_logic_2 AND2x2_ASAP7_75t_R + PLACED ( 10800 540 ) N ;
    - u_logic_3 AND2x2_ASAP7_75t_R + PLACED ( 13500 810 ) FS ;
    - u_logic_4 AND2x2_ASAP7_75t_R + PLACED ( 16200 0 ) N ;
    - u_logic_5 AND2x2_ASAP7_75t_R + PLACED ( 18900 270 ) FS ;
    - u_logic_6 AND2x2_ASAP7_75t_R + PLACED ( 21600 540 ) N ;
    - u_logic_7 AND2x2_ASAP7_75t_R + PLACED ( 24300 810 ) FS ;
    - u_logic_8 AND2x2_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - u_logic_9 AND2x2_ASAP7_75t_R + PLACED ( 3240 810 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 540 ) N ;
    - FILLER_0_60 FILLER_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - u_block BLOCKY + FIXED ( 40000 2000 ) N ;
END COMPONENTS
END DESIGN
