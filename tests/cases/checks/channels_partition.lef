# ============================================================================
# channels_partition.lef Abstract of the partition in the channel case
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO channels_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 100 ;
END channels_partition
END LIBRARY
