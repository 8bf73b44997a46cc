VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pin_case
  CLASS BLOCK ;
  SIZE 2.16 BY 1.08 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.2 0.2 0.224 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  1.96 0.2 2.16 0.224 ;
    END
  END y
  PIN spare
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  1.96 0.6 2.16 0.624 ;
    END
  END spare
  OBS
    LAYER M1 ;
     RECT  0 0 2.16 1.08 ;
  END
END pin_case

END LIBRARY
