# Power-fail sensor abstract
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO power_fail_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN power_fail_sensor 0 0 ;
  SIZE 15.000 BY 24.000 ;
  SYMMETRY X Y ;

  # Signal pins sit on M4 and M5 tracks at the west edge when the cell origin is on a 0.048 um grid.
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.984 0.240 10.008 ;
    END
  END clk
  PIN en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.368 0.240 10.392 ;
    END
  END en
  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.752 0.240 10.776 ;
    END
  END trim[0]
  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.136 0.240 11.160 ;
    END
  END trim[1]
  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.520 0.240 11.544 ;
    END
  END trim[2]
  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.904 0.240 11.928 ;
    END
  END trim[3]
  PIN level[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.288 0.240 12.312 ;
    END
  END level[0]
  PIN level[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.672 0.240 12.696 ;
    END
  END level[1]
  PIN level[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.056 0.240 13.080 ;
    END
  END level[2]
  PIN level[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.440 0.240 13.464 ;
    END
  END level[3]
  PIN level[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.824 0.240 13.848 ;
    END
  END level[4]
  PIN level[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.208 0.240 14.232 ;
    END
  END level[5]
  PIN level[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.592 0.240 14.616 ;
    END
  END level[6]
  PIN level[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.976 0.240 15.000 ;
    END
  END level[7]
  PIN warn
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.360 0.240 15.384 ;
    END
  END warn

  # Supply pins are bars within the 2 um maximum width of M8. The VSS bar sits under one strap of the
  # top's M8 grid, and the VDD_PFS bars under the sensor's own bump.
  PIN VDD_PFS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.500 9.200 14.500 10.800 ;
        RECT 0.500 12.200 14.500 13.800 ;
        RECT 0.500 15.200 14.500 16.800 ;
        RECT 0.500 18.200 14.500 19.800 ;
        RECT 0.500 21.200 14.500 22.800 ;
    END
  END VDD_PFS
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.500 2.900 14.500 4.100 ;
    END
  END VSS

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 15.000 24.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 15.000 24.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 15.000 24.000 ;
    # Every signal pin is an M4 bar 0.24 um long at the west edge, on the 0.384 um pitch of the M4 tracks
    # when the origin is on the 0.048 um grid, under the M4 obstruction. Outputs on M5 at the edge had no
    # access point (DRT-0073), and with M4 open over the pins' band neither had the clock input.
    LAYER M4 ;
      RECT 0.000 0.000 15.000 24.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 15.000 24.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 15.000 24.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 15.000 24.000 ;
  END
END power_fail_sensor

END LIBRARY
