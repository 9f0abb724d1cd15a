# ============================================================================
# tdr_lane_misses.def
# Partition layout with SLVT cells, a sparse core and an M7 wire
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdr_lane ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 10800 5400 ) ;

ROW ROW_0 asap7sc7p5t 540 540 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 180 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
  - inverter0 INVx1_ASAP7_75t_SL + PLACED ( 1080 540 ) FS ;
  - inverter1 INVx1_ASAP7_75t_SL + PLACED ( 2160 540 ) FS ;
  - inverter2 INVx1_ASAP7_75t_SL + PLACED ( 3240 540 ) FS ;
  - inverter3 INVx1_ASAP7_75t_R + PLACED ( 4320 810 ) N ;
END COMPONENTS

PINS 2 ;
  - lane_valid + NET lane_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 1080 0 ) N ;
  - dsk_avail + NET dsk_avail + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 1080 5400 ) N ;
END PINS

NETS 2 ;
  - lane_valid ( PIN lane_valid ) ( inverter0 A ) + USE SIGNAL ;
  - dsk_avail ( PIN dsk_avail ) ( inverter0 Y )
    + ROUTED M7 ( 1080 1000 ) ( 1080 5400 ) + USE SIGNAL ;
END NETS

END DESIGN
