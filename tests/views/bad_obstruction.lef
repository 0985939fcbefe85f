VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ppe
  FOREIGN ppe 0 0 ;
  CLASS BLOCK ;
  SIZE 128.142 BY 192.24 ;
  PIN cap_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.608 0 28.632 0.084 ;
    END
  END cap_data[0]
  PIN pt_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 10.068 0.084 10.092 ;
    END
  END pt_in_data[0]
  PIN pt_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  128.058 10.068 128.142 10.092 ;
    END
  END pt_out_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  125.312 2.151 125.856 190.089 ;
        RECT  116.672 2.151 117.216 190.089 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 128.142 192.24 ;
    LAYER M1 ;
     RECT  0 0 128.142 192.24 ;
    LAYER M2 ;
     RECT  0 0 128.142 192.24 ;
    LAYER M3 ;
     RECT  0 0 128.142 192.24 ;
    LAYER M4 ;
     RECT  0 0 128.142 192.24 ;
    LAYER M5 ;
     RECT  0 0 128.142 192.24 ;
    LAYER M6 ;
     RECT  0 0 128.142 192.24 ;
    LAYER M8 ;
     RECT  0 0 128.142 192.24 ;
  END
END ppe

END LIBRARY
