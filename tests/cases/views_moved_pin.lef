# bdof abstract with cmd_valid four M4 tracks (0.192 um) below its place in the layout
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bdof
  FOREIGN bdof 0 0 ;
  CLASS BLOCK ;
  SIZE 251.166 BY 116.337 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.704 0 124.728 0.084 ;
    END
  END clk
  PIN cmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.784 0.084 110.808 ;
    END
  END cmd_valid
  PIN cmd_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 111.104 0.069 111.136 ;
    END
  END cmd_ready
END bdof

END LIBRARY
