# ======================================================================
# abstract_case.lef    Small block abstract for the abstract check
# ======================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO abstract_case
  FOREIGN abstract_case 0 0 ;
  CLASS BLOCK ;
  SIZE 24 BY 15 ;
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  4.416 14.93 4.448 15 ;
    END
  END apb_paddr[0]
  PIN mesh_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.04 0.084 5.064 ;
    END
  END mesh_in_data[3]
  PIN mesh_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.424 0.084 5.448 ;
    END
  END mesh_in_data[4]
  PIN mesh_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  23.916 5.04 24 5.064 ;
    END
  END mesh_out_data[3]
  PIN s_pillar_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.012 0 6.036 0.084 ;
    END
  END s_pillar_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  2 2.8 22 2.88 ;
        RECT  2 8.8 22 8.88 ;
        RECT  14.506 5.02 14.694 5.06 ;
      LAYER M9 ;
        RECT  2 1 3.2 14 ;
        RECT  14 1 15.2 14 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  2 5.8 22 5.88 ;
        RECT  2 11.8 22 11.88 ;
      LAYER M9 ;
        RECT  8 1 9.2 14 ;
        RECT  20 1 21.2 14 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 24 15 ;
    LAYER M7 ;
     RECT  0 0 24 15 ;
  END
END abstract_case

END LIBRARY
