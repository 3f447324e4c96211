# ============================================================================
# channels_keepout_wire.def   One patch in the keep-out among wires beside it
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chixoy_dpr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 210000 210000 ) ;
COMPONENTS 4 ;
    - u_pipe0 channels_partition + FIXED ( 0 110000 ) N ;
    - u_pipe1 channels_partition + FIXED ( 110000 110000 ) FN ;
    - u_pipe2 channels_partition + FIXED ( 0 0 ) FS ;
    - u_pipe3 channels_partition + FIXED ( 110000 0 ) S ;
END COMPONENTS
NETS 3 ;
    - a_patch
      + ROUTED M2 ( 125000 200000 ) RECT ( -50 -9 50 9 ) + USE SIGNAL ;
    - b_beside
      + ROUTED M3 ( 140000 195000 ) ( * 205000 )
      NEW M4 ( 140000 189000 ) ( 160000 * ) + USE SIGNAL ;
    - c_corner
      + ROUTED M2 ( 5000 5000 ) RECT ( 5 -9 23 9 ) + USE SIGNAL ;
END NETS
END DESIGN
