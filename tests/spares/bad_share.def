VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40068 30000 ) ;
ROW ROW_0 asap7sc7p5t 1404 2160 N DO 690 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1404 27540 FS DO 690 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - band_cap ( 6914 2160 ) ( 11880 13360 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 79 ;
    - u_cap_mem.u_macro fakeram7_64x21 + FIXED ( 1404 2160 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 36504 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 36612 2160 ) N ;
    - u_logic.q0 DFFHQNx1_ASAP7_75t_L + PLACED ( 14040 12420 ) N ;
    - u_logic.q1 DFFHQNx1_ASAP7_75t_L + PLACED ( 15120 12420 ) N ;
    - u_logic.q2 DFFHQNx1_ASAP7_75t_L + PLACED ( 16200 12420 ) N ;
    - u_logic.q3 DFFHQNx1_ASAP7_75t_L + PLACED ( 17280 12420 ) N ;
    - u_logic.q4 DFFHQNx1_ASAP7_75t_L + PLACED ( 18360 12420 ) N ;
    - u_logic.q5 DFFHQNx1_ASAP7_75t_L + PLACED ( 19440 12420 ) N ;
    - u_logic.q6 DFFHQNx1_ASAP7_75t_L + PLACED ( 20520 12420 ) N ;
    - u_logic.q7 DFFHQNx1_ASAP7_75t_L + PLACED ( 21600 12420 ) N ;
    - spare_r00c00_tie TIELOx1_ASAP7_75t_L + PLACED ( 14040 5130 ) N ;
    - spare_r00c00_nand20 NAND2x1_ASAP7_75t_L + PLACED ( 14202 5130 ) N ;
    - spare_r00c00_nand21 NAND2x1_ASAP7_75t_L + PLACED ( 14526 5130 ) N ;
    - spare_r00c00_nor20 NOR2x1_ASAP7_75t_L + PLACED ( 14850 5130 ) N ;
    - spare_r00c00_nor21 NOR2x1_ASAP7_75t_L + PLACED ( 15174 5130 ) N ;
    - spare_r00c00_inv0 INVx2_ASAP7_75t_L + PLACED ( 15498 5130 ) N ;
    - spare_r00c00_inv1 INVx2_ASAP7_75t_L + PLACED ( 15714 5130 ) N ;
    - spare_r00c00_buf0 BUFx2_ASAP7_75t_L + PLACED ( 15930 5130 ) N ;
    - spare_r00c00_buf1 BUFx2_ASAP7_75t_L + PLACED ( 16200 5130 ) N ;
    - spare_r00c00_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 16470 5130 ) N ;
    - spare_r00c00_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 17118 5130 ) N ;
    - spare_r00c00_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 17658 5130 ) N ;
    - spare_r00c00_icg ICGx1_ASAP7_75t_L + PLACED ( 18198 5130 ) N ;
    - spare_r00c00_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 19170 5130 ) N ;
    - spare_r00c00_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 20520 5130 ) N ;
    - spare_r00c01_tie TIELOx1_ASAP7_75t_L + PLACED ( 26028 5130 ) N ;
    - spare_r00c01_nand20 NAND2x1_ASAP7_75t_L + PLACED ( 26190 5130 ) N ;
    - spare_r00c01_nand21 NAND2x1_ASAP7_75t_L + PLACED ( 26514 5130 ) N ;
    - spare_r00c01_nor20 NOR2x1_ASAP7_75t_L + PLACED ( 26838 5130 ) N ;
    - spare_r00c01_nor21 NOR2x1_ASAP7_75t_L + PLACED ( 27162 5130 ) N ;
    - spare_r00c01_inv0 INVx2_ASAP7_75t_L + PLACED ( 27486 5130 ) N ;
    - spare_r00c01_inv1 INVx2_ASAP7_75t_L + PLACED ( 27702 5130 ) N ;
    - spare_r00c01_buf0 BUFx2_ASAP7_75t_L + PLACED ( 27918 5130 ) N ;
    - spare_r00c01_buf1 BUFx2_ASAP7_75t_L + PLACED ( 28188 5130 ) N ;
    - spare_r00c01_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 28458 5130 ) N ;
    - spare_r00c01_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 29106 5130 ) N ;
    - spare_r00c01_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 29646 5130 ) N ;
    - spare_r00c01_icg ICGx1_ASAP7_75t_L + PLACED ( 30186 5130 ) N ;
    - spare_r00c01_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 31158 5130 ) N ;
    - spare_r00c01_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 32508 5130 ) N ;
    - spare_r01c00_tie TIELOx1_ASAP7_75t_L + PLACED ( 14040 18090 ) N ;
    - spare_r01c00_nand20 NAND2x1_ASAP7_75t_L + PLACED ( 14202 18090 ) N ;
    - spare_r01c00_nand21 NAND2x1_ASAP7_75t_L + PLACED ( 14526 18090 ) N ;
    - spare_r01c00_nor20 NOR2x1_ASAP7_75t_L + PLACED ( 14850 18090 ) N ;
    - spare_r01c00_nor21 NOR2x1_ASAP7_75t_L + PLACED ( 15174 18090 ) N ;
    - spare_r01c00_inv0 INVx2_ASAP7_75t_L + PLACED ( 15498 18090 ) N ;
    - spare_r01c00_inv1 INVx2_ASAP7_75t_L + PLACED ( 15714 18090 ) N ;
    - spare_r01c00_buf0 BUFx2_ASAP7_75t_L + PLACED ( 15930 18090 ) N ;
    - spare_r01c00_buf1 BUFx2_ASAP7_75t_L + PLACED ( 16200 18090 ) N ;
    - spare_r01c00_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 16470 18090 ) N ;
    - spare_r01c00_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 17118 18090 ) N ;
    - spare_r01c00_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 17658 18090 ) N ;
    - spare_r01c00_icg ICGx1_ASAP7_75t_L + PLACED ( 18198 18090 ) N ;
    - spare_r01c00_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 19170 18090 ) N ;
    - spare_r01c00_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 20520 18090 ) N ;
    - spare_r01c01_tie TIELOx1_ASAP7_75t_L + PLACED ( 26028 18090 ) N ;
    - spare_r01c01_nand20 NAND2x1_ASAP7_75t_L + PLACED ( 26190 18090 ) N ;
    - spare_r01c01_nand21 NAND2x1_ASAP7_75t_L + PLACED ( 26514 18090 ) N ;
    - spare_r01c01_nor20 NOR2x1_ASAP7_75t_L + PLACED ( 26838 18090 ) N ;
    - spare_r01c01_nor21 NOR2x1_ASAP7_75t_L + PLACED ( 27162 18090 ) N ;
    - spare_r01c01_inv0 INVx2_ASAP7_75t_L + PLACED ( 27486 18090 ) N ;
    - spare_r01c01_inv1 INVx2_ASAP7_75t_L + PLACED ( 27702 18090 ) N ;
    - spare_r01c01_buf0 BUFx2_ASAP7_75t_L + PLACED ( 27918 18090 ) N ;
    - spare_r01c01_buf1 BUFx2_ASAP7_75t_L + PLACED ( 28188 18090 ) N ;
    - spare_r01c01_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 28458 18090 ) N ;
    - spare_r01c01_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 29106 18090 ) N ;
    - spare_r01c01_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 29646 18090 ) N ;
    - spare_r01c01_icg ICGx1_ASAP7_75t_L + PLACED ( 30186 18090 ) N ;
    - spare_r01c01_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 31158 18090 ) N ;
    - spare_r01c01_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 32508 18090 ) N ;
    - u_logic.q8 DFFHQNx1_ASAP7_75t_L + PLACED ( 14040 12690 ) N ;
    - u_logic.q9 DFFHQNx1_ASAP7_75t_L + PLACED ( 15120 12690 ) N ;
    - u_logic.q10 DFFHQNx1_ASAP7_75t_L + PLACED ( 16200 12690 ) N ;
    - u_logic.q11 DFFHQNx1_ASAP7_75t_L + PLACED ( 17280 12690 ) N ;
    - u_logic.q12 DFFHQNx1_ASAP7_75t_L + PLACED ( 18360 12690 ) N ;
    - u_logic.q13 DFFHQNx1_ASAP7_75t_L + PLACED ( 19440 12690 ) N ;
    - u_logic.q14 DFFHQNx1_ASAP7_75t_L + PLACED ( 20520 12690 ) N ;
    - u_logic.q15 DFFHQNx1_ASAP7_75t_L + PLACED ( 21600 12690 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT
      RECT ( 30000 22000 ) ( 36000 26000 ) ;
END BLOCKAGES
NETS 19 ;
    - core_clk ( PIN core_clk ) ( spare_r00c00_icg CLK ) ( spare_r00c01_icg CLK ) ( spare_r01c00_icg CLK ) ( spare_r01c01_icg CLK ) ( u_logic.q0 CLK ) ( u_logic.q1 CLK ) ( u_logic.q2 CLK ) ( u_logic.q3 CLK ) ( u_logic.q4 CLK ) ( u_logic.q5 CLK ) ( u_logic.q6 CLK ) ( u_logic.q7 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_r00c00_icg SE ) ( spare_r00c00_flop0 SE ) ( spare_r00c00_flop1 SE ) ( spare_r00c01_icg SE ) ( spare_r00c01_flop0 SE ) ( spare_r00c01_flop1 SE ) ( spare_r01c00_icg SE ) ( spare_r01c00_flop0 SE ) ( spare_r01c00_flop1 SE ) ( spare_r01c01_icg SE ) ( spare_r01c01_flop0 SE ) ( spare_r01c01_flop1 SE ) + USE SIGNAL ;
    - spare_r00c00_low ( spare_r00c00_tie L ) ( spare_r00c00_nand20 A ) ( spare_r00c00_nand20 B ) ( spare_r00c00_nand21 A ) ( spare_r00c00_nand21 B ) ( spare_r00c00_nor20 A ) ( spare_r00c00_nor20 B ) ( spare_r00c00_nor21 A ) ( spare_r00c00_nor21 B ) ( spare_r00c00_inv0 A ) ( spare_r00c00_inv1 A ) ( spare_r00c00_buf0 A ) ( spare_r00c00_buf1 A ) ( spare_r00c00_xor2 A ) ( spare_r00c00_xor2 B ) ( spare_r00c00_aoi22 A1 ) ( spare_r00c00_aoi22 A2 ) ( spare_r00c00_aoi22 B1 ) ( spare_r00c00_aoi22 B2 ) ( spare_r00c00_oai22 A1 ) ( spare_r00c00_oai22 A2 ) ( spare_r00c00_oai22 B1 ) ( spare_r00c00_oai22 B2 ) ( spare_r00c00_icg ENA ) ( spare_r00c00_flop0 D ) ( spare_r00c00_flop1 D ) + USE SIGNAL ;
    - spare_r00c00_gclk ( spare_r00c00_icg GCLK ) ( spare_r00c00_flop0 CLK ) ( spare_r00c00_flop1 CLK ) + USE CLOCK ;
    - spare_r00c01_low ( spare_r00c01_tie L ) ( spare_r00c01_nand20 A ) ( spare_r00c01_nand20 B ) ( spare_r00c01_nand21 A ) ( spare_r00c01_nand21 B ) ( spare_r00c01_nor20 A ) ( spare_r00c01_nor20 B ) ( spare_r00c01_nor21 A ) ( spare_r00c01_nor21 B ) ( spare_r00c01_inv0 A ) ( spare_r00c01_inv1 A ) ( spare_r00c01_buf0 A ) ( spare_r00c01_buf1 A ) ( spare_r00c01_xor2 A ) ( spare_r00c01_xor2 B ) ( spare_r00c01_aoi22 A1 ) ( spare_r00c01_aoi22 A2 ) ( spare_r00c01_aoi22 B1 ) ( spare_r00c01_aoi22 B2 ) ( spare_r00c01_oai22 A1 ) ( spare_r00c01_oai22 A2 ) ( spare_r00c01_oai22 B1 ) ( spare_r00c01_oai22 B2 ) ( spare_r00c01_icg ENA ) ( spare_r00c01_flop0 D ) ( spare_r00c01_flop1 D ) + USE SIGNAL ;
    - spare_r00c01_gclk ( spare_r00c01_icg GCLK ) ( spare_r00c01_flop0 CLK ) ( spare_r00c01_flop1 CLK ) + USE CLOCK ;
    - spare_r01c00_low ( spare_r01c00_tie L ) ( spare_r01c00_nand20 A ) ( spare_r01c00_nand20 B ) ( spare_r01c00_nand21 A ) ( spare_r01c00_nand21 B ) ( spare_r01c00_nor20 A ) ( spare_r01c00_nor20 B ) ( spare_r01c00_nor21 A ) ( spare_r01c00_nor21 B ) ( spare_r01c00_inv0 A ) ( spare_r01c00_inv1 A ) ( spare_r01c00_buf0 A ) ( spare_r01c00_buf1 A ) ( spare_r01c00_xor2 A ) ( spare_r01c00_xor2 B ) ( spare_r01c00_aoi22 A1 ) ( spare_r01c00_aoi22 A2 ) ( spare_r01c00_aoi22 B1 ) ( spare_r01c00_aoi22 B2 ) ( spare_r01c00_oai22 A1 ) ( spare_r01c00_oai22 A2 ) ( spare_r01c00_oai22 B1 ) ( spare_r01c00_oai22 B2 ) ( spare_r01c00_icg ENA ) ( spare_r01c00_flop0 D ) ( spare_r01c00_flop1 D ) + USE SIGNAL ;
    - spare_r01c00_gclk ( spare_r01c00_icg GCLK ) ( spare_r01c00_flop0 CLK ) ( spare_r01c00_flop1 CLK ) + USE CLOCK ;
    - spare_r01c01_low ( spare_r01c01_tie L ) ( spare_r01c01_nand20 A ) ( spare_r01c01_nand20 B ) ( spare_r01c01_nand21 A ) ( spare_r01c01_nand21 B ) ( spare_r01c01_nor20 A ) ( spare_r01c01_nor20 B ) ( spare_r01c01_nor21 A ) ( spare_r01c01_nor21 B ) ( spare_r01c01_inv0 A ) ( spare_r01c01_inv1 A ) ( spare_r01c01_buf0 A ) ( spare_r01c01_buf1 A ) ( spare_r01c01_xor2 A ) ( spare_r01c01_xor2 B ) ( spare_r01c01_aoi22 A1 ) ( spare_r01c01_aoi22 A2 ) ( spare_r01c01_aoi22 B1 ) ( spare_r01c01_aoi22 B2 ) ( spare_r01c01_oai22 A1 ) ( spare_r01c01_oai22 A2 ) ( spare_r01c01_oai22 B1 ) ( spare_r01c01_oai22 B2 ) ( spare_r01c01_icg ENA ) ( spare_r01c01_flop0 D ) ( spare_r01c01_flop1 D ) + USE SIGNAL ;
    - spare_r01c01_gclk ( spare_r01c01_icg GCLK ) ( spare_r01c01_flop0 CLK ) ( spare_r01c01_flop1 CLK ) + USE CLOCK ;
    - chain_0 ( PIN scan_in[0] ) ( spare_r00c00_flop0 SI ) + USE SIGNAL ;
    - chain_1 ( spare_r00c00_flop0 QN ) ( spare_r00c00_flop1 SI ) + USE SIGNAL ;
    - chain_2 ( spare_r00c00_flop1 QN ) ( spare_r00c01_flop0 SI ) + USE SIGNAL ;
    - chain_3 ( spare_r00c01_flop0 QN ) ( spare_r00c01_flop1 SI ) + USE SIGNAL ;
    - chain_4 ( spare_r00c01_flop1 QN ) ( spare_r01c00_flop0 SI ) + USE SIGNAL ;
    - chain_5 ( spare_r01c00_flop0 QN ) ( spare_r01c00_flop1 SI ) + USE SIGNAL ;
    - chain_6 ( spare_r01c00_flop1 QN ) ( spare_r01c01_flop0 SI ) + USE SIGNAL ;
    - chain_7 ( spare_r01c01_flop0 QN ) ( spare_r01c01_flop1 SI ) + USE SIGNAL ;
    - chain_8 ( spare_r01c01_flop1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
