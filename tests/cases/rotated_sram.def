# ==========================================================================
# rotated_sram.def : slice floorplan with a rotated SRAM, bad input
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fmc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 96120 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3664 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 95040 N DO 3664 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
  - u_way0.u_key_bank.u_ram fakeram_256x128 + FIXED ( 1080 10800 ) FN ;
  - u_way0.u_record_bank.u_ram fakeram_256x128 + FIXED ( 30000 1080 ) E ;
END COMPONENTS
PINS 1 ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 240 ) + FIXED ( 100020 120 ) N ;
END PINS
NETS 1 ;
  - clk ( PIN clk ) ;
END NETS
END DESIGN
