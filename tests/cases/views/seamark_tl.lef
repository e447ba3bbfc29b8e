VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO seamark_tl
  FOREIGN seamark_tl 0 0 ;
  CLASS BLOCK ;
  SIZE 302.4 BY 231.12 ;
  PIN clk_fab
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.188 230.92 151.212 231.12 ;
    END
  END clk_fab
  PIN clk_lnk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.688 115.56 151.712 115.76 ;
    END
  END clk_lnk
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 114.14 0.2 114.164 ;
    END
  END clk_ring
  PIN clk_scan
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 173.324 0.2 173.356 ;
    END
  END clk_scan
  PIN ini_arburst[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  250 230.92 250.024 231.12 ;
    END
  END ini_arburst[0]
  PIN ini_arburst[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  260 230.92 260.024 231.12 ;
    END
  END ini_arburst[1]
  PIN ini_rid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  270 230.92 270.024 231.12 ;
    END
  END ini_rid[0]
  PIN lnk_rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  151 50 151.2 50.024 ;
    END
  END lnk_rx_valid
  PIN lnk_tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200 115.56 200.024 115.76 ;
    END
  END lnk_tx_valid
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 80 0.2 80.032 ;
    END
  END ring_in_valid
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60 0.2 60.024 ;
    END
  END ring_out_valid
  PIN rst_lnk_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 160 0.2 160.024 ;
    END
  END rst_lnk_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 220 0.2 220.024 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 200 0.2 200.024 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 150 0.2 150.032 ;
    END
  END scan_out[0]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 210 0.2 210.032 ;
    END
  END test_mode
  PIN tgt_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50 230.92 50.024 231.12 ;
    END
  END tgt_awready
  PIN tgt_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100 230.92 100.024 231.12 ;
    END
  END tgt_awvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  9.26 2.16 11.06 228.96 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  6.26 2.16 8.06 228.96 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  151.2 0 302.4 115.56 ;
    LAYER M2 ;
     RECT  151.2 0 302.4 115.56 ;
    LAYER M3 ;
     RECT  151.2 0 302.4 115.56 ;
    LAYER M4 ;
     RECT  151.2 0 302.4 115.56 ;
    LAYER M5 ;
     RECT  151.2 0 302.4 115.56 ;
    LAYER M6 ;
     RECT  151.2 0 302.4 115.56 ;
    LAYER M7 ;
     RECT  151.2 0 302.4 115.56 ;
    LAYER M8 ;
     RECT  151.2 0 302.4 115.56 ;
    LAYER M9 ;
     RECT  151.2 0 302.4 115.56 ;
    LAYER Pad ;
     RECT  151.2 0 302.4 115.56 ;
  END
END seamark_tl

END LIBRARY
