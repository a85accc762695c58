# -----------------------------------------------------------------------------
# spares_small.def
# One register beside one spare cluster
# -----------------------------------------------------------------------------
# The cluster is complete and tied, but its 13 cells are most of the cell
# area, and the grid of the flow settings plans 51 clusters for this core.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lielupe_ce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 24000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 364 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 364 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 364 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_register SDFHx1_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - spare_b0_0_sdfh_0 SDFHx1_ASAP7_75t_R + FIXED ( 4320 2160 ) N ;
    - spare_b0_0_sdfh_1 SDFHx1_ASAP7_75t_R + FIXED ( 5670 2160 ) N ;
    - spare_b0_0_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 7020 2160 ) N ;
    - spare_b0_0_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 7344 2160 ) N ;
    - spare_b0_0_and2_0 AND2x2_ASAP7_75t_R + FIXED ( 7668 2160 ) N ;
    - spare_b0_0_or2_0 OR2x2_ASAP7_75t_R + FIXED ( 8316 2160 ) N ;
    - spare_b0_0_aoi22_0 AOI22x1_ASAP7_75t_R + FIXED ( 4320 2430 ) FS ;
    - spare_b0_0_oai22_0 OAI22x1_ASAP7_75t_R + FIXED ( 5400 2430 ) FS ;
    - spare_b0_0_xor2_0 XOR2x2_ASAP7_75t_R + FIXED ( 6480 2430 ) FS ;
    - spare_b0_0_inv_0 INVx2_ASAP7_75t_R + FIXED ( 7560 2430 ) FS ;
    - spare_b0_0_inv_1 INVx2_ASAP7_75t_R + FIXED ( 7776 2430 ) FS ;
    - spare_b0_0_buf_0 BUFx2_ASAP7_75t_R + FIXED ( 7992 2430 ) FS ;
    - spare_b0_0_tielo TIELOx1_ASAP7_75t_R + FIXED ( 8424 2430 ) FS ;
END COMPONENTS
NETS 1 ;
    - spare_b0_0_tie ( spare_b0_0_sdfh_0 CLK ) ( spare_b0_0_sdfh_0 D ) ( spare_b0_0_sdfh_0 SE ) ( spare_b0_0_sdfh_0 SI )
      ( spare_b0_0_sdfh_1 CLK ) ( spare_b0_0_sdfh_1 D ) ( spare_b0_0_sdfh_1 SE ) ( spare_b0_0_sdfh_1 SI )
      ( spare_b0_0_nand2_0 A ) ( spare_b0_0_nand2_0 B ) ( spare_b0_0_nor2_0 A ) ( spare_b0_0_nor2_0 B )
      ( spare_b0_0_and2_0 A ) ( spare_b0_0_and2_0 B ) ( spare_b0_0_or2_0 A ) ( spare_b0_0_or2_0 B )
      ( spare_b0_0_aoi22_0 A1 ) ( spare_b0_0_aoi22_0 A2 ) ( spare_b0_0_aoi22_0 B1 ) ( spare_b0_0_aoi22_0 B2 )
      ( spare_b0_0_oai22_0 A1 ) ( spare_b0_0_oai22_0 A2 ) ( spare_b0_0_oai22_0 B1 ) ( spare_b0_0_oai22_0 B2 )
      ( spare_b0_0_xor2_0 A ) ( spare_b0_0_xor2_0 B ) ( spare_b0_0_inv_0 A ) ( spare_b0_0_inv_1 A )
      ( spare_b0_0_buf_0 A ) ( spare_b0_0_tielo L ) + USE SIGNAL ;
END NETS
END DESIGN
