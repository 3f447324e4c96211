# ============================================================================
# slvt_over.def          Half the cells SLVT
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 2700 ) ;
COMPONENTS 4 ;
    - u_a NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 432 0 ) N ;
    - u_c NAND2xp5_ASAP7_75t_L + PLACED ( 864 0 ) N ;
    - u_d INVx1_ASAP7_75t_L + PLACED ( 1296 0 ) N ;
END COMPONENTS
END DESIGN
