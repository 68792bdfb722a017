# ----------------------------------------------------------------------------
# floorplan_bad.def : floorplan with planted faults for the check
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 200016 ) ;
COMPONENTS 3 ;
    - u_narrow_west fakeram_256x128 + FIXED ( 40014 0 ) FN ;
    - u_narrow_east fakeram_256x128 + FIXED ( 66744 0 ) N ;
    - u_facing_back fakeram_256x128 + FIXED ( 120006 0 ) N ;
END COMPONENTS
PINS 4 ;
    - hdr0_valid + NET hdr0_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 100008 199616 ) N ;
    - hdr0_data[0] + NET hdr0_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 400 12 ) + PLACED ( 0 50004 ) N ;
    - hdr0_data[1] + NET hdr0_data[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 400 12 ) + PLACED ( 0 40020 ) N ;
    - cpl_ready + NET cpl_ready + DIRECTION INPUT + USE SIGNAL
      + LAYER M8 ( 0 -20 ) ( 400 20 ) + PLACED ( 199616 100008 ) N ;
END PINS
NETS 4 ;
    - hdr0_valid ( PIN hdr0_valid ) + USE SIGNAL ;
    - hdr0_data[0] ( PIN hdr0_data[0] ) + USE SIGNAL ;
    - hdr0_data[1] ( PIN hdr0_data[1] ) + USE SIGNAL ;
    - cpl_ready ( PIN cpl_ready ) + USE SIGNAL ;
END NETS
END DESIGN
