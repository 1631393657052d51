# Stand-in of the process and thermal monitor

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO process_monitor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  SYMMETRY X Y ;

  # Signal pins on M4 tracks, for an origin on the M4 pitch
  PIN sense_clock
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 12 0.4 12.024 ;
    END
  END sense_clock
  PIN sense_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 8.016 0.4 8.04 ;
    END
  END sense_enable
  PIN sense_data
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.6 12 20 12.024 ;
    END
  END sense_data
  PIN sense_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.6 8.016 20 8.04 ;
    END
  END sense_ready

  # Supply
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.5 18.6 19.5 18.816 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.5 1.2 19.5 1.416 ;
    END
  END VSS

  OBS
    LAYER M1 ;
      RECT 0 0 20 20 ;
    LAYER M2 ;
      RECT 0 0 20 20 ;
    LAYER M3 ;
      RECT 0 0 20 20 ;
  END
END process_monitor

END LIBRARY
