# Partition stand-in for the floorplan check

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO emt_way
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 108 BY 108 ;
  PIN lkp_key[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 20.160 0.100 20.184 ;
    END
  END lkp_key[0]
  PIN res_hit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.000 0 30.024 0.100 ;
    END
  END res_hit
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 50.000 108 50.544 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0 55.000 108 55.544 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 108 108 ;
    LAYER M6 ;
      RECT 1 1 107 107 ;
  END
END emt_way

END LIBRARY
