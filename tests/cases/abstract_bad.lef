# Abstract that is taller than its layout, lacks a pin, keeps VDD on M9
# alone and blocks M8
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO abstract_case
  CLASS BLOCK ;
  SIZE 20 BY 12 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.992 0.084 5.016 ;
    END
  END data_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 4.2 1 5.8 9 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 1 4.2 19 5.8 ;
      LAYER M9 ;
        RECT 14.2 1 15.8 9 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT 0 0 20 12 ;
    LAYER M8 ;
     RECT 0 0 20 12 ;
  END
END abstract_case

END LIBRARY
