VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO kve_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN kve_part 0 0 ;
  SIZE 20 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.0 4.0 19.0 4.288 ;
        RECT  1.0 12.0 19.0 12.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.0 8.0 19.0 8.288 ;
        RECT  1.0 16.0 19.0 16.288 ;
    END
  END VSS
END kve_part

END LIBRARY
