# Table group floorplan with planted faults
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN table_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 102384 170640 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 1896 BY 1 STEP 54 0 ;
ROW row_631 asap7sc7p5t 0 170370 FS DO 1896 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- ram_north_inner fakeram_256x128 + PLACED ( 34864 86640 ) FN ;
- ram_south_inner fakeram_256x128 + PLACED ( 34864 0 ) FN ;
- ram_north_outer fakeram_256x128 + PLACED ( 0 86640 ) N ;
- ram_south_outer fakeram_256x128 + PLACED ( 0 0 ) FN ;
- scan_first SDFHx1_ASAP7_75t_R + PLACED ( 80000 85050 ) N ;
- scan_second SDFHx1_ASAP7_75t_R + PLACED ( 85000 85050 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 102372 85332 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 51204 170628 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 102372 84468 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 102372 84564 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M7 ( -12 -12 ) ( 12 12 ) + PLACED ( 102372 84660 ) N ;
END PINS
NETS 6 ;
- clk ( PIN clk ) ( scan_first CLK ) ;
- rst_n ( PIN rst_n ) ( scan_second CLK ) ;
- scan_en ( PIN scan_en ) ( scan_first SE ) ( scan_second SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( scan_first SI ) ;
- link ( scan_first QN ) ( scan_second SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( scan_second QN ) ;
END NETS
END DESIGN
