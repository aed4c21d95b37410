# Table group spare cells with planted faults
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN table_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 96768 170640 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 1792 BY 1 STEP 54 0 ;
ROW row_631 asap7sc7p5t 0 170370 FS DO 1792 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- ram_north_inner fakeram_256x128 + PLACED ( 34864 86640 ) FN ;
- ram_south_inner fakeram_256x128 + PLACED ( 34864 0 ) FN ;
- ram_north_outer fakeram_256x128 + PLACED ( 0 86640 ) FN ;
- ram_south_outer fakeram_256x128 + PLACED ( 0 0 ) FN ;
- spare_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 70002 85050 ) N ;
- spare_inverter_0 INVx2_ASAP7_75t_L + PLACED ( 70470 85050 ) N ;
- spare_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 40014 40050 ) N ;
- spare_buffer_0 BUFx2_ASAP7_75t_L ;
- spare_flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 75006 85050 ) N ;
- spare_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 80010 85050 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 96756 85332 ) N ;
END PINS
NETS 2 ;
- clk ( PIN clk ) ( spare_flop_1 CLK ) ;
- spare_tie_0_low ( spare_tie_0 L ) ( spare_inverter_0 A ) ( spare_nand2_0 A ) ( spare_nand2_0 B )
  ( spare_flop_0 D ) ( spare_flop_1 D ) ;
END NETS
END DESIGN
