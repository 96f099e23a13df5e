# Field view with one lane pin above PC0's bank 0, for test_check_floorplan.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO tdp_tsv_field
  CLASS BLOCK ;
  FOREIGN tdp_tsv_field 0 0 ;
  ORIGIN 0 0 ;
  SIZE 324.000 BY 144.000 ;
  SYMMETRY X Y ;
  PIN ck
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 161.988 0.000 162.012 0.192 ;
    END
  END ck
  PIN wr_lane[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.048 0.000 0.072 0.192 ;
    END
  END wr_lane[0]
  PIN wr_lane[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 49.992 0.000 50.010 0.192 ;
    END
  END wr_lane[1]
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 324.000 144.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 324.000 144.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 324.000 144.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 324.000 144.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 324.000 144.000 ;
  END
END tdp_tsv_field

END LIBRARY
