VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdp_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 3000 ) ;
TRACKS Y 16 DO 16 STEP 192 LAYER M6 ;
TRACKS Y 80 DO 16 STEP 192 LAYER M6 ;
VIAS 1 ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -9460 -144 ) ( 9460 144 )
        + FIXED ( 10000 1437 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -9460 -144 ) ( 9460 144 )
        + FIXED ( 10000 1053 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 5040 540 ) ( 5040 2460 )
      NEW M5 0 + SHAPE STRIPE ( 5040 1437 ) via5_6_120_288_1_2_58_322
      NEW M6 288 + SHAPE STRIPE ( 540 1437 ) ( 19460 1437 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 5232 540 ) ( 5232 2460 )
      NEW M5 0 + SHAPE STRIPE ( 5232 1053 ) via5_6_120_288_1_2_58_322
      NEW M6 288 + SHAPE STRIPE ( 540 1053 ) ( 19460 1053 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
