VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO kve_part
  CLASS BLOCK ;
  FOREIGN kve_part 0 0 ;
  ORIGIN 0 0 ;
  SIZE 20.0 BY 12.0 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.08 1.833 18.92 2.121 ;
        RECT 1.08 7.233 18.92 7.521 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1.08 1.449 18.92 1.737 ;
        RECT 1.08 6.849 18.92 7.137 ;
    END
  END VSS
END kve_part

END LIBRARY
