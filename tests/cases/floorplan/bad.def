# ============================================================================
# bad.def
# Floorplan that breaks each core floorplan rule
# ============================================================================
# scan_in[0] sits on the north edge on M5, the SRAM faces west, flop_a has
# no scan twin, chain 0 never reaches scan_out[0] and chain 1 is missing.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN snn_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1000 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
- u_sram fakeram_256x64 + PLACED ( 20000 10000 ) N ;
- flop_a DFFHQNx1_ASAP7_75t_R + PLACED ( 5022 2160 ) N ;
- flop_b SDFHx1_ASAP7_75t_R + PLACED ( 7020 2160 ) N ;
END COMPONENTS

PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 59904 30012 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -128 -16 ) ( 128 16 ) + PLACED ( 59872 31016 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 30012 59904 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 59904 28812 ) N ;
END PINS

NETS 5 ;
- clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ( u_sram clk ) ;
- scan_en ( PIN scan_en ) ( flop_b SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( flop_b SI ) ;
- stage ( flop_b QN ) ( flop_a D ) ;
- scan_out[0] ( PIN scan_out[0] ) ( flop_a QN ) ;
END NETS

END DESIGN
