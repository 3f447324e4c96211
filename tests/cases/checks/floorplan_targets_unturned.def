# ============================================================================
# floorplan_targets_unturned.def Unturned bank pair, west pin, no scan ports
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpr_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 900 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 40000 0 ) N ;
    - u_bank0 fakeregfile_64x64 + FIXED ( 2000 10000 ) N ;
    - u_bank1 fakeregfile_64x64 + FIXED ( 20000 10000 ) N ;
END COMPONENTS
PINS 1 ;
    - phv_valid + NET phv_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 300 )
        + PLACED ( 12 25000 ) N ;
END PINS
NETS 1 ;
    - phv_valid ( PIN phv_valid ) + USE SIGNAL ;
END NETS
END DESIGN
