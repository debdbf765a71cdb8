VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO crs_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 92.032 BY 120.96 ;
  PIN ack_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 36.324 120.923 36.342 120.96 ;
    END
  END ack_credit
  PIN ack_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.08 120.876 16.104 120.96 ;
    END
  END ack_data[11]
  PIN link_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 60 0.084 60.024 ;
    END
  END link_rdata[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 1.008 0 1.128 120.96 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 3.7 0 3.82 120.96 ;
    END
  END VSS
END crs_bank

END LIBRARY
