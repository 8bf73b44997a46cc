VERSION 5.8 ;
MACRO block_view
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 9.856 16 10.144 ;
    END
  END VDD
  OBS
    LAYER M6 ;
      RECT  0 0 20 20 ;
  END
END block_view
END LIBRARY
