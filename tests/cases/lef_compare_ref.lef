# ==============================================================
# lef_compare_ref.lef  Small reference abstract for the LEF comparison
# ==============================================================
VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 10.0 BY 8.0 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.000 0.084 2.024 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 2.000 10.0 2.024 ;
    END
  END data_out
  OBS
    LAYER M1 ;
     RECT  0 0 10.0 8.0 ;
    LAYER M2 ;
     RECT  0 0 10.0 8.0 ;
  END
END block
