# -----------------------------------------------------------------------------
# outline_tall.def
# Derivative core turned upright, for the outline check
# -----------------------------------------------------------------------------
# The core of lielupe_ce-wide with width and height exchanged: 186.84 um wide
# and 240.786 um tall, width over height 0.776. The die is the derivative's,
# so only the aspect and the outline must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lielupe_ce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 191160 245106 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3460 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 242676 FS DO 3460 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_cell INVx2_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
