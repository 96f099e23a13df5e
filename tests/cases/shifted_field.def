VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdp_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 336000 204000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 6200 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 1062 STEP 192 LAYER M6 ;
TRACKS Y 80 DO 1062 STEP 192 LAYER M6 ;
COMPONENTS 6 ;
- u_field tdp_tsv_field + FIXED ( 9000 54000 ) N ;
- u_pc0.u_bank0.u_ram fakeram7_64x256 + FIXED ( 40608 2160 ) FN ;
- u_pc0.u_bank1.u_ram fakeram7_64x256 + FIXED ( 93744 2160 ) N ;
- u_pc1.u_bank0.u_ram fakeram7_64x256 + FIXED ( 208656 2160 ) FN ;
- u_pc1.u_bank1.u_ram fakeram7_64x256 + FIXED ( 261792 2160 ) N ;
- u_pc0.flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
END COMPONENTS
PINS 2 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 100012 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 100252 0 ) N ;
END PINS
BLOCKAGES 1 ;
- PLACEMENT RECT ( 2000 50000 ) ( 334000 202000 ) ;
END BLOCKAGES
NETS 2 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_pc0.flop SI ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( u_pc0.flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
