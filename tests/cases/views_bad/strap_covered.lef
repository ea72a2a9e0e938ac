VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kannur_csb
  FOREIGN kannur_csb 0 0 ;
  CLASS BLOCK ;
  SIZE 322.92 BY 161.46 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.592 161.268 134.616 161.46 ;
    END
  END clk_core
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 158.208 0.192 158.232 ;
    END
  END in_valid
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  322.728 118.8 322.92 118.824 ;
    END
  END out_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.952 161.268 137.976 161.46 ;
    END
  END scan_en
  PIN tx_phase[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.008 0 205.032 0.192 ;
    END
  END tx_phase[0]
  PIN tx_phase[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.968 0 205.992 0.192 ;
    END
  END tx_phase[1]
  PIN tx_phase[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.928 0 206.952 0.192 ;
    END
  END tx_phase[2]
  PIN tx_phase[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.888 0 207.912 0.192 ;
    END
  END tx_phase[3]
  PIN tx_phase[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.848 0 208.872 0.192 ;
    END
  END tx_phase[4]
  PIN tx_phase[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.808 0 209.832 0.192 ;
    END
  END tx_phase[5]
  PIN tx_phase[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.768 0 210.792 0.192 ;
    END
  END tx_phase[6]
  PIN tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.288 0 198.312 0.192 ;
    END
  END tx_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  315.64 1.071 317.24 119.96 ;
        RECT  298.36 1.071 299.96 119.96 ;
        RECT  281.08 1.071 282.68 119.96 ;
        RECT  263.8 1.071 265.4 119.96 ;
        RECT  246.52 1.071 248.12 119.96 ;
        RECT  229.24 1.071 230.84 119.96 ;
        RECT  211.96 1.071 213.56 119.96 ;
        RECT  194.68 1.071 196.28 119.96 ;
        RECT  177.4 1.071 179 160.389 ;
        RECT  160.12 1.071 161.72 160.389 ;
        RECT  142.84 1.071 144.44 160.389 ;
        RECT  125.56 1.071 127.16 160.389 ;
        RECT  108.28 1.071 109.88 160.389 ;
        RECT  91 1.071 92.6 160.389 ;
        RECT  73.72 1.071 75.32 160.389 ;
        RECT  56.44 1.071 58.04 160.389 ;
        RECT  39.16 1.071 40.76 160.389 ;
        RECT  21.88 1.071 23.48 160.389 ;
        RECT  4.6 1.071 6.2 160.389 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  318.84 1.071 320.44 119.96 ;
        RECT  301.56 1.071 303.16 119.96 ;
        RECT  284.28 1.071 285.88 119.96 ;
        RECT  267 1.071 268.6 119.96 ;
        RECT  249.72 1.071 251.32 119.96 ;
        RECT  232.44 1.071 234.04 119.96 ;
        RECT  215.16 1.071 216.76 119.96 ;
        RECT  197.88 1.071 199.48 119.96 ;
        RECT  180.6 1.071 182.2 160.389 ;
        RECT  163.32 1.071 164.92 160.389 ;
        RECT  146.04 1.071 147.64 160.389 ;
        RECT  128.76 1.071 130.36 160.389 ;
        RECT  111.48 1.071 113.08 160.389 ;
        RECT  94.2 1.071 95.8 160.389 ;
        RECT  76.92 1.071 78.52 160.389 ;
        RECT  59.64 1.071 61.24 160.389 ;
        RECT  42.36 1.071 43.96 160.389 ;
        RECT  25.08 1.071 26.68 160.389 ;
        RECT  7.8 1.071 9.4 160.389 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0.000 0.000 193.752 161.460 ;
     RECT  193.752 0.000 322.920 120.960 ;
    LAYER LVTP ;
     RECT  0.000 0.000 193.752 161.460 ;
     RECT  193.752 0.000 322.920 120.960 ;
    LAYER RVTN ;
     RECT  0.000 0.000 193.752 161.460 ;
     RECT  193.752 0.000 322.920 120.960 ;
    LAYER RVTP ;
     RECT  0.000 0.000 193.752 161.460 ;
     RECT  193.752 0.000 322.920 120.960 ;
    LAYER SLVTN ;
     RECT  0.000 0.000 193.752 161.460 ;
     RECT  193.752 0.000 322.920 120.960 ;
    LAYER SLVTP ;
     RECT  0.000 0.000 193.752 161.460 ;
     RECT  193.752 0.000 322.920 120.960 ;
    LAYER M1 ;
     RECT  0.000 0.000 193.752 161.460 ;
     RECT  193.752 0.000 322.920 120.960 ;
    LAYER M2 ;
     RECT  0.000 0.000 193.752 161.460 ;
     RECT  193.752 0.000 322.920 120.960 ;
    LAYER M3 ;
     RECT  0.000 0.000 193.752 161.460 ;
     RECT  193.752 0.000 322.920 120.960 ;
    LAYER M4 ;
     RECT  0.000 0.000 193.752 161.460 ;
     RECT  193.752 0.000 322.920 120.960 ;
    LAYER M5 ;
     RECT  0.000 0.000 193.752 161.460 ;
     RECT  193.752 0.000 322.920 120.960 ;
    LAYER M6 ;
     RECT  0.000 0.000 193.752 161.460 ;
     RECT  193.752 0.000 322.920 120.960 ;
    LAYER M7 ;
     RECT  0.000 0.000 193.752 161.460 ;
     RECT  193.752 0.000 322.920 120.960 ;
    LAYER M8 ;
     RECT  0.000 0.000 193.752 161.460 ;
     RECT  193.752 0.000 322.920 120.960 ;
    LAYER M9 ;
     RECT  0.000 0.000 3.600 161.460 ;
     RECT  10.400 0.000 20.880 161.460 ;
     RECT  27.680 0.000 38.160 161.460 ;
     RECT  44.960 0.000 55.440 161.460 ;
     RECT  62.240 0.000 72.720 161.460 ;
     RECT  79.520 0.000 90.000 161.460 ;
     RECT  96.800 0.000 107.280 161.460 ;
     RECT  114.080 0.000 124.560 161.460 ;
     RECT  131.360 0.000 141.840 161.460 ;
     RECT  148.640 0.000 159.120 161.460 ;
     RECT  165.920 0.000 176.400 161.460 ;
     RECT  183.200 0.000 193.680 161.460 ;
     RECT  200.480 0.000 210.960 120.960 ;
     RECT  217.760 0.000 228.240 120.960 ;
     RECT  235.040 0.000 245.520 120.960 ;
     RECT  252.320 0.000 262.800 120.960 ;
     RECT  269.600 0.000 280.080 120.960 ;
     RECT  286.880 0.000 297.360 120.960 ;
     RECT  300.500 0.000 304.160 120.960 ;
     RECT  304.160 0.000 314.640 120.960 ;
     RECT  321.440 0.000 322.920 120.960 ;
    LAYER Pad ;
     RECT  0.000 0.000 193.752 161.460 ;
     RECT  193.752 0.000 322.920 120.960 ;
  END
END kannur_csb
END LIBRARY
