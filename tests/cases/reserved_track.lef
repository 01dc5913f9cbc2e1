# Abstract LEF with the reservation blockage of M7 track 180 (x = 11.536 um) written as an
# obstruction, which the final check must reject
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lodwar_mcs
  FOREIGN lodwar_mcs 0 0 ;
  CLASS BLOCK ;
  SIZE 257.58 BY 171.72 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 11.456 2.151 11.488 169.569 ;
    END
  END VDD
  OBS
    LAYER M6 ;
     RECT 0 0 257.58 171.72 ;
    LAYER M7 ;
     RECT 11.392 0 11.488 171.72 ;
     RECT 11.52 0 11.552 171.72 ;
     RECT 11.584 0 11.68 171.72 ;
  END
END lodwar_mcs
END LIBRARY
