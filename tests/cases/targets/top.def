# ==========================================================================
# top.def : top with a wide slice channel and a misplaced pin
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fmc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 481140 240570 ) ;
COMPONENTS 4 ;
  - u_slice0 fmc_slice + FIXED ( 1296 142290 ) N ;
  - u_slice1 fmc_slice + FIXED ( 193104 142290 ) N ;
  - u_slice2 fmc_slice + FIXED ( 1296 1080 ) FS ;
  - u_slice3 fmc_slice + FIXED ( 185328 1080 ) FS ;
END COMPONENTS
PINS 3 ;
  - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
    + PORT
      + LAYER M4 ( -42 -12 ) ( 42 12 )
      + PLACED ( 42 130668 ) N ;
  - exp_data[0] + NET exp_data[0] + DIRECTION OUTPUT + USE SIGNAL
    + PORT
      + LAYER M4 ( -42 -12 ) ( 42 12 )
      + PLACED ( 42 120000 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + PORT
      + LAYER M4 ( -42 -12 ) ( 42 12 )
      + PLACED ( 481098 100000 ) N ;
END PINS
END DESIGN
