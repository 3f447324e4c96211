# ============================================================================
# channels_wide.def      Wide channels, a gate and a wire in the keep-out
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chixoy_dpr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 230000 230000 ) ;
COMPONENTS 5 ;
    - u_pipe0 channels_partition + FIXED ( 0 130000 ) N ;
    - u_pipe1 channels_partition + FIXED ( 130000 130000 ) FN ;
    - u_pipe2 channels_partition + FIXED ( 0 0 ) FS ;
    - u_pipe3 channels_partition + FIXED ( 130000 0 ) S ;
    - u_gate NAND2xp5_ASAP7_75t_R + PLACED ( 50000 115020 ) N ;
END COMPONENTS
NETS 1 ;
    - crossing
      + ROUTED M3 ( 120000 220000 ) ( 150000 * ) + USE SIGNAL ;
END NETS
END DESIGN
