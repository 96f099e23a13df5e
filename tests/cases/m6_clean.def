VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdp_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 3000 ) ;
TRACKS Y 16 DO 16 STEP 192 LAYER M6 ;
TRACKS Y 80 DO 16 STEP 192 LAYER M6 ;
TRACKS X 12 DO 416 STEP 48 LAYER M5 ;
VIAS 1 ;
    - via5_6_120_32_1_2_58_66 + VIARULE M6_M5 + CUTSIZE 24 32  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 11 0  + ROWCOL 1 2  ;
END VIAS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -9460 -16 ) ( 9460 16 )
        + FIXED ( 10000 784 ) N
      + PORT
        + LAYER M6 ( -9460 -16 ) ( 9460 16 )
        + FIXED ( 10000 1360 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -9460 -16 ) ( 9460 16 )
        + FIXED ( 10000 976 ) N
      + PORT
        + LAYER M6 ( -9460 -16 ) ( 9460 16 )
        + FIXED ( 10000 1552 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 5040 540 ) ( 5040 2460 )
      NEW M5 0 + SHAPE STRIPE ( 5011 784 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 5069 1360 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 15040 1360 ) via5_6_120_32_1_2_58_66
      NEW M6 32 + SHAPE STRIPE ( 540 784 ) ( 19460 784 )
      NEW M6 32 + SHAPE STRIPE ( 540 1360 ) ( 19460 1360 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 5232 540 ) ( 5232 2460 )
      NEW M5 0 + SHAPE STRIPE ( 5232 976 ) VIA56 DO 2 BY 1 STEP 58 0
      NEW M6 32 + SHAPE STRIPE ( 540 976 ) ( 19460 976 )
      NEW M6 32 + SHAPE STRIPE ( 540 1552 ) ( 19460 1552 ) ;
END SPECIALNETS
NETS 2 ;
    - n_kept ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M5 ( 3012 400 ) ( * 1168 ) VIA56
      NEW M6 ( 3012 1168 ) ( 9000 1168 )
      NEW M6 ( 9000 1168 ) RECT ( -8 -16 30 16 )
      NEW M6 ( 12000 2320 ) ( 14000 2320 ) ;
    - n_taper ( u_c Y ) ( u_d A ) + USE SIGNAL
      + ROUTED M6 TAPER ( 2000 2512 ) ( 6000 2512 ) ;
END NETS
END DESIGN
