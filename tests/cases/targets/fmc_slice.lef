# ==========================================================================
# fmc_slice.lef : outline of the slice for the targets check case
# ==========================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO fmc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 179.82 BY 97.2 ;
END fmc_slice
END LIBRARY
