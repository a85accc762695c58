# -----------------------------------------------------------------------------
# scan_unstitched.def
# A scan flop that no chain reaches, a failing case
# -----------------------------------------------------------------------------
# Written by tests/cases/scan_unstitched.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lielupe_ce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 52920 4590 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 900 BY 1 STEP 54 0 ;
COMPONENTS 35 ;
    - u_chain0_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_chain0_1 SDFHx1_ASAP7_75t_R + PLACED ( 3510 2160 ) N ;
    - u_chain1_0 SDFHx1_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
    - u_chain1_1 SDFHx1_ASAP7_75t_R + PLACED ( 6210 2160 ) N ;
    - u_chain2_0 SDFHx1_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - u_chain2_1 SDFHx1_ASAP7_75t_R + PLACED ( 8910 2160 ) N ;
    - u_chain3_0 SDFHx1_ASAP7_75t_R + PLACED ( 10260 2160 ) N ;
    - u_chain3_1 SDFHx1_ASAP7_75t_R + PLACED ( 11610 2160 ) N ;
    - u_chain4_0 SDFHx1_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
    - u_chain4_1 SDFHx1_ASAP7_75t_R + PLACED ( 14310 2160 ) N ;
    - u_chain5_0 SDFHx1_ASAP7_75t_R + PLACED ( 15660 2160 ) N ;
    - u_chain5_1 SDFHx1_ASAP7_75t_R + PLACED ( 17010 2160 ) N ;
    - u_chain6_0 SDFHx1_ASAP7_75t_R + PLACED ( 18360 2160 ) N ;
    - u_chain6_1 SDFHx1_ASAP7_75t_R + PLACED ( 19710 2160 ) N ;
    - u_chain7_0 SDFHx1_ASAP7_75t_R + PLACED ( 21060 2160 ) N ;
    - u_chain7_1 SDFHx1_ASAP7_75t_R + PLACED ( 22410 2160 ) N ;
    - u_chain8_0 SDFHx1_ASAP7_75t_R + PLACED ( 23760 2160 ) N ;
    - u_chain8_1 SDFHx1_ASAP7_75t_R + PLACED ( 25110 2160 ) N ;
    - u_chain9_0 SDFHx1_ASAP7_75t_R + PLACED ( 26460 2160 ) N ;
    - u_chain9_1 SDFHx1_ASAP7_75t_R + PLACED ( 27810 2160 ) N ;
    - u_chain10_0 SDFHx1_ASAP7_75t_R + PLACED ( 29160 2160 ) N ;
    - u_chain10_1 SDFHx1_ASAP7_75t_R + PLACED ( 30510 2160 ) N ;
    - u_chain11_0 SDFHx1_ASAP7_75t_R + PLACED ( 31860 2160 ) N ;
    - u_chain11_1 SDFHx1_ASAP7_75t_R + PLACED ( 33210 2160 ) N ;
    - u_chain12_0 SDFHx1_ASAP7_75t_R + PLACED ( 34560 2160 ) N ;
    - u_chain12_1 SDFHx1_ASAP7_75t_R + PLACED ( 35910 2160 ) N ;
    - u_chain13_0 SDFHx1_ASAP7_75t_R + PLACED ( 37260 2160 ) N ;
    - u_chain13_1 SDFHx1_ASAP7_75t_R + PLACED ( 38610 2160 ) N ;
    - u_chain14_0 SDFHx1_ASAP7_75t_R + PLACED ( 39960 2160 ) N ;
    - u_chain14_1 SDFHx1_ASAP7_75t_R + PLACED ( 41310 2160 ) N ;
    - u_chain15_0 SDFHx1_ASAP7_75t_R + PLACED ( 42660 2160 ) N ;
    - u_chain15_1 SDFHx1_ASAP7_75t_R + PLACED ( 44010 2160 ) N ;
    - u_stray SDFHx1_ASAP7_75t_R + PLACED ( 45360 2160 ) N ;
    - spare_b0_0_sdfh_0 SDFHx1_ASAP7_75t_R + FIXED ( 46710 2160 ) N ;
    - spare_b0_0_tielo TIELOx1_ASAP7_75t_R + FIXED ( 48060 2160 ) N ;
END COMPONENTS
PINS 34 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 51 ;
    - core_clk ( PIN core_clk ) ( u_chain0_0 CLK ) ( u_chain0_1 CLK ) ( u_chain1_0 CLK ) ( u_chain1_1 CLK ) ( u_chain2_0 CLK ) ( u_chain2_1 CLK ) ( u_chain3_0 CLK ) ( u_chain3_1 CLK ) ( u_chain4_0 CLK ) ( u_chain4_1 CLK ) ( u_chain5_0 CLK ) ( u_chain5_1 CLK ) ( u_chain6_0 CLK ) ( u_chain6_1 CLK ) ( u_chain7_0 CLK ) ( u_chain7_1 CLK ) ( u_chain8_0 CLK ) ( u_chain8_1 CLK ) ( u_chain9_0 CLK ) ( u_chain9_1 CLK ) ( u_chain10_0 CLK ) ( u_chain10_1 CLK ) ( u_chain11_0 CLK ) ( u_chain11_1 CLK ) ( u_chain12_0 CLK ) ( u_chain12_1 CLK ) ( u_chain13_0 CLK ) ( u_chain13_1 CLK ) ( u_chain14_0 CLK ) ( u_chain14_1 CLK ) ( u_stray CLK ) + USE SIGNAL ;
    - cfg_clk ( PIN cfg_clk ) ( u_chain15_0 CLK ) ( u_chain15_1 CLK ) + USE SIGNAL ;
    - spare_b0_0_tie ( spare_b0_0_sdfh_0 CLK ) ( spare_b0_0_sdfh_0 D ) ( spare_b0_0_sdfh_0 SE ) ( spare_b0_0_sdfh_0 SI ) ( spare_b0_0_tielo L ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain0_0 SI ) + USE SIGNAL ;
    - chain0_0 ( u_chain0_0 QN ) ( u_chain0_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( u_chain0_1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain1_0 SI ) + USE SIGNAL ;
    - chain1_0 ( u_chain1_0 QN ) ( u_chain1_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( u_chain1_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain2_0 SI ) + USE SIGNAL ;
    - chain2_0 ( u_chain2_0 QN ) ( u_chain2_1 SI ) + USE SIGNAL ;
    - scan_out[2] ( u_chain2_1 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain3_0 SI ) + USE SIGNAL ;
    - chain3_0 ( u_chain3_0 QN ) ( u_chain3_1 SI ) + USE SIGNAL ;
    - scan_out[3] ( u_chain3_1 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_chain4_0 SI ) + USE SIGNAL ;
    - chain4_0 ( u_chain4_0 QN ) ( u_chain4_1 SI ) + USE SIGNAL ;
    - scan_out[4] ( u_chain4_1 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_chain5_0 SI ) + USE SIGNAL ;
    - chain5_0 ( u_chain5_0 QN ) ( u_chain5_1 SI ) + USE SIGNAL ;
    - scan_out[5] ( u_chain5_1 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_chain6_0 SI ) + USE SIGNAL ;
    - chain6_0 ( u_chain6_0 QN ) ( u_chain6_1 SI ) + USE SIGNAL ;
    - scan_out[6] ( u_chain6_1 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_chain7_0 SI ) + USE SIGNAL ;
    - chain7_0 ( u_chain7_0 QN ) ( u_chain7_1 SI ) + USE SIGNAL ;
    - scan_out[7] ( u_chain7_1 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_chain8_0 SI ) + USE SIGNAL ;
    - chain8_0 ( u_chain8_0 QN ) ( u_chain8_1 SI ) + USE SIGNAL ;
    - scan_out[8] ( u_chain8_1 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_chain9_0 SI ) + USE SIGNAL ;
    - chain9_0 ( u_chain9_0 QN ) ( u_chain9_1 SI ) + USE SIGNAL ;
    - scan_out[9] ( u_chain9_1 QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_chain10_0 SI ) + USE SIGNAL ;
    - chain10_0 ( u_chain10_0 QN ) ( u_chain10_1 SI ) + USE SIGNAL ;
    - scan_out[10] ( u_chain10_1 QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_chain11_0 SI ) + USE SIGNAL ;
    - chain11_0 ( u_chain11_0 QN ) ( u_chain11_1 SI ) + USE SIGNAL ;
    - scan_out[11] ( u_chain11_1 QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_chain12_0 SI ) + USE SIGNAL ;
    - chain12_0 ( u_chain12_0 QN ) ( u_chain12_1 SI ) + USE SIGNAL ;
    - scan_out[12] ( u_chain12_1 QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_chain13_0 SI ) + USE SIGNAL ;
    - chain13_0 ( u_chain13_0 QN ) ( u_chain13_1 SI ) + USE SIGNAL ;
    - scan_out[13] ( u_chain13_1 QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_chain14_0 SI ) + USE SIGNAL ;
    - chain14_0 ( u_chain14_0 QN ) ( u_chain14_1 SI ) + USE SIGNAL ;
    - scan_out[14] ( u_chain14_1 QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_chain15_0 SI ) + USE SIGNAL ;
    - chain15_0 ( u_chain15_0 QN ) ( u_chain15_1 SI ) + USE SIGNAL ;
    - scan_out[15] ( u_chain15_1 QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
END NETS
END DESIGN
