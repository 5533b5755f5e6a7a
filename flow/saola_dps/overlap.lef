# Technology addition for the abstract of saola_dps: the OVERLAP layer, on
# which the abstract gives the block's L-shaped outline. The kit's technology
# LEF defines no such layer. Read it as part of the technology, ahead of the
# block's LEF.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

LAYER OVERLAP
  TYPE OVERLAP ;
END OVERLAP

END LIBRARY
