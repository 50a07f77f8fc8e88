VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dwe_lane
  FOREIGN dwe_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 135.216 BY 110.16 ;
  PIN cell_beat[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.336 110.076 54.36 110.16 ;
    END
  END cell_beat[0]
  PIN cell_beat[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.432 110.076 54.456 110.16 ;
    END
  END cell_beat[1]
  PIN cell_beat[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.528 110.076 54.552 110.16 ;
    END
  END cell_beat[2]
  PIN cell_beat[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.624 110.076 54.648 110.16 ;
    END
  END cell_beat[3]
  PIN cell_beat[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.72 110.076 54.744 110.16 ;
    END
  END cell_beat[4]
  PIN cell_beat[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.816 110.076 54.84 110.16 ;
    END
  END cell_beat[5]
  PIN cell_beat[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.912 110.076 54.936 110.16 ;
    END
  END cell_beat[6]
  PIN cell_beat[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.008 110.076 55.032 110.16 ;
    END
  END cell_beat[7]
  PIN cell_bit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.24 110.076 54.264 110.16 ;
    END
  END cell_bit
  PIN cell_close
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.048 110.076 54.072 110.16 ;
    END
  END cell_close
  PIN cell_final
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.952 110.076 53.976 110.16 ;
    END
  END cell_final
  PIN cell_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.856 110.076 53.88 110.16 ;
    END
  END cell_first
  PIN cell_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.104 110.076 55.128 110.16 ;
    END
  END cell_i[0]
  PIN cell_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.2 110.076 55.224 110.16 ;
    END
  END cell_i[1]
  PIN cell_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.296 110.076 55.32 110.16 ;
    END
  END cell_i[2]
  PIN cell_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.392 110.076 55.416 110.16 ;
    END
  END cell_i[3]
  PIN cell_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.488 110.076 55.512 110.16 ;
    END
  END cell_i[4]
  PIN cell_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.584 110.076 55.608 110.16 ;
    END
  END cell_i[5]
  PIN cell_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.68 110.076 55.704 110.16 ;
    END
  END cell_i[6]
  PIN cell_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.776 110.076 55.8 110.16 ;
    END
  END cell_i[7]
  PIN cell_known
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.144 110.076 54.168 110.16 ;
    END
  END cell_known
  PIN cell_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.872 110.076 55.896 110.16 ;
    END
  END cell_q[0]
  PIN cell_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.968 110.076 55.992 110.16 ;
    END
  END cell_q[1]
  PIN cell_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.064 110.076 56.088 110.16 ;
    END
  END cell_q[2]
  PIN cell_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.16 110.076 56.184 110.16 ;
    END
  END cell_q[3]
  PIN cell_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.256 110.076 56.28 110.16 ;
    END
  END cell_q[4]
  PIN cell_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.352 110.076 56.376 110.16 ;
    END
  END cell_q[5]
  PIN cell_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.448 110.076 56.472 110.16 ;
    END
  END cell_q[6]
  PIN cell_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.544 110.076 56.568 110.16 ;
    END
  END cell_q[7]
  PIN cell_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.76 110.076 53.784 110.16 ;
    END
  END cell_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.584 110.076 67.608 110.16 ;
    END
  END clk
  PIN res_beat[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.816 110.076 78.84 110.16 ;
    END
  END res_beat[0]
  PIN res_beat[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.912 110.076 78.936 110.16 ;
    END
  END res_beat[1]
  PIN res_beat[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.008 110.076 79.032 110.16 ;
    END
  END res_beat[2]
  PIN res_beat[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.104 110.076 79.128 110.16 ;
    END
  END res_beat[3]
  PIN res_beat[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.2 110.076 79.224 110.16 ;
    END
  END res_beat[4]
  PIN res_beat[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.296 110.076 79.32 110.16 ;
    END
  END res_beat[5]
  PIN res_beat[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.392 110.076 79.416 110.16 ;
    END
  END res_beat[6]
  PIN res_beat[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.488 110.076 79.512 110.16 ;
    END
  END res_beat[7]
  PIN res_close
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.72 110.076 78.744 110.16 ;
    END
  END res_close
  PIN res_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.408 110.076 81.432 110.16 ;
    END
  END res_i[0]
  PIN res_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.368 110.076 82.392 110.16 ;
    END
  END res_i[10]
  PIN res_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.464 110.076 82.488 110.16 ;
    END
  END res_i[11]
  PIN res_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.56 110.076 82.584 110.16 ;
    END
  END res_i[12]
  PIN res_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.656 110.076 82.68 110.16 ;
    END
  END res_i[13]
  PIN res_i[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.752 110.076 82.776 110.16 ;
    END
  END res_i[14]
  PIN res_i[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.848 110.076 82.872 110.16 ;
    END
  END res_i[15]
  PIN res_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.504 110.076 81.528 110.16 ;
    END
  END res_i[1]
  PIN res_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.6 110.076 81.624 110.16 ;
    END
  END res_i[2]
  PIN res_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.696 110.076 81.72 110.16 ;
    END
  END res_i[3]
  PIN res_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.792 110.076 81.816 110.16 ;
    END
  END res_i[4]
  PIN res_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.888 110.076 81.912 110.16 ;
    END
  END res_i[5]
  PIN res_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.984 110.076 82.008 110.16 ;
    END
  END res_i[6]
  PIN res_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.08 110.076 82.104 110.16 ;
    END
  END res_i[7]
  PIN res_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.176 110.076 82.2 110.16 ;
    END
  END res_i[8]
  PIN res_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.272 110.076 82.296 110.16 ;
    END
  END res_i[9]
  PIN res_metric[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.872 110.076 79.896 110.16 ;
    END
  END res_metric[0]
  PIN res_metric[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.832 110.076 80.856 110.16 ;
    END
  END res_metric[10]
  PIN res_metric[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.928 110.076 80.952 110.16 ;
    END
  END res_metric[11]
  PIN res_metric[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.024 110.076 81.048 110.16 ;
    END
  END res_metric[12]
  PIN res_metric[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.12 110.076 81.144 110.16 ;
    END
  END res_metric[13]
  PIN res_metric[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.216 110.076 81.24 110.16 ;
    END
  END res_metric[14]
  PIN res_metric[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.312 110.076 81.336 110.16 ;
    END
  END res_metric[15]
  PIN res_metric[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.968 110.076 79.992 110.16 ;
    END
  END res_metric[1]
  PIN res_metric[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.064 110.076 80.088 110.16 ;
    END
  END res_metric[2]
  PIN res_metric[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.16 110.076 80.184 110.16 ;
    END
  END res_metric[3]
  PIN res_metric[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.256 110.076 80.28 110.16 ;
    END
  END res_metric[4]
  PIN res_metric[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.352 110.076 80.376 110.16 ;
    END
  END res_metric[5]
  PIN res_metric[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.448 110.076 80.472 110.16 ;
    END
  END res_metric[6]
  PIN res_metric[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.544 110.076 80.568 110.16 ;
    END
  END res_metric[7]
  PIN res_metric[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.64 110.076 80.664 110.16 ;
    END
  END res_metric[8]
  PIN res_metric[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.736 110.076 80.76 110.16 ;
    END
  END res_metric[9]
  PIN res_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.944 110.076 82.968 110.16 ;
    END
  END res_q[0]
  PIN res_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.904 110.076 83.928 110.16 ;
    END
  END res_q[10]
  PIN res_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84 110.076 84.024 110.16 ;
    END
  END res_q[11]
  PIN res_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.096 110.076 84.12 110.16 ;
    END
  END res_q[12]
  PIN res_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.192 110.076 84.216 110.16 ;
    END
  END res_q[13]
  PIN res_q[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.288 110.076 84.312 110.16 ;
    END
  END res_q[14]
  PIN res_q[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.384 110.076 84.408 110.16 ;
    END
  END res_q[15]
  PIN res_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.04 110.076 83.064 110.16 ;
    END
  END res_q[1]
  PIN res_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.136 110.076 83.16 110.16 ;
    END
  END res_q[2]
  PIN res_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.232 110.076 83.256 110.16 ;
    END
  END res_q[3]
  PIN res_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.328 110.076 83.352 110.16 ;
    END
  END res_q[4]
  PIN res_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.424 110.076 83.448 110.16 ;
    END
  END res_q[5]
  PIN res_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.52 110.076 83.544 110.16 ;
    END
  END res_q[6]
  PIN res_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.616 110.076 83.64 110.16 ;
    END
  END res_q[7]
  PIN res_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.712 110.076 83.736 110.16 ;
    END
  END res_q[8]
  PIN res_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.808 110.076 83.832 110.16 ;
    END
  END res_q[9]
  PIN res_state[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.584 110.076 79.608 110.16 ;
    END
  END res_state[0]
  PIN res_state[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.68 110.076 79.704 110.16 ;
    END
  END res_state[1]
  PIN res_state[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.776 110.076 79.8 110.16 ;
    END
  END res_state[2]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.624 110.076 78.648 110.16 ;
    END
  END res_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.68 110.076 67.704 110.16 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.776 110.076 67.8 110.16 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.872 110.076 67.896 110.16 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.968 110.076 67.992 110.16 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.064 110.076 68.088 110.16 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.16 110.076 68.184 110.16 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.256 110.076 68.28 110.16 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.352 110.076 68.376 110.16 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.448 110.076 68.472 110.16 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.544 110.076 68.568 110.16 ;
    END
  END scan_out[3]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  131.328 1.071 131.448 109.089 ;
        RECT  125.928 1.071 126.048 109.089 ;
        RECT  120.528 1.071 120.648 109.089 ;
        RECT  115.128 1.071 115.248 109.089 ;
        RECT  109.728 1.071 109.848 109.089 ;
        RECT  104.328 1.071 104.448 109.089 ;
        RECT  98.928 1.071 99.048 109.089 ;
        RECT  93.528 1.071 93.648 109.089 ;
        RECT  88.128 1.071 88.248 109.089 ;
        RECT  82.728 1.071 82.848 109.089 ;
        RECT  77.328 1.071 77.448 109.089 ;
        RECT  71.928 1.071 72.048 109.089 ;
        RECT  66.528 1.071 66.648 109.089 ;
        RECT  61.128 1.071 61.248 109.089 ;
        RECT  55.728 1.071 55.848 109.089 ;
        RECT  50.328 1.071 50.448 109.089 ;
        RECT  44.928 1.071 45.048 109.089 ;
        RECT  39.528 1.071 39.648 109.089 ;
        RECT  34.128 1.071 34.248 109.089 ;
        RECT  28.728 1.071 28.848 109.089 ;
        RECT  23.328 1.071 23.448 109.089 ;
        RECT  17.928 1.071 18.048 109.089 ;
        RECT  12.528 1.071 12.648 109.089 ;
        RECT  7.128 1.071 7.248 109.089 ;
        RECT  1.728 1.071 1.848 109.089 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  131.136 1.057 131.256 109.103 ;
        RECT  125.736 1.057 125.856 109.103 ;
        RECT  120.336 1.057 120.456 109.103 ;
        RECT  114.936 1.057 115.056 109.103 ;
        RECT  109.536 1.057 109.656 109.103 ;
        RECT  104.136 1.057 104.256 109.103 ;
        RECT  98.736 1.057 98.856 109.103 ;
        RECT  93.336 1.057 93.456 109.103 ;
        RECT  87.936 1.057 88.056 109.103 ;
        RECT  82.536 1.057 82.656 109.103 ;
        RECT  77.136 1.057 77.256 109.103 ;
        RECT  71.736 1.057 71.856 109.103 ;
        RECT  66.336 1.057 66.456 109.103 ;
        RECT  60.936 1.057 61.056 109.103 ;
        RECT  55.536 1.057 55.656 109.103 ;
        RECT  50.136 1.057 50.256 109.103 ;
        RECT  44.736 1.057 44.856 109.103 ;
        RECT  39.336 1.057 39.456 109.103 ;
        RECT  33.936 1.057 34.056 109.103 ;
        RECT  28.536 1.057 28.656 109.103 ;
        RECT  23.136 1.057 23.256 109.103 ;
        RECT  17.736 1.057 17.856 109.103 ;
        RECT  12.336 1.057 12.456 109.103 ;
        RECT  6.936 1.057 7.056 109.103 ;
        RECT  1.536 1.057 1.656 109.103 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 135.216 110.16 ;
    LAYER LVTP ;
     RECT  0 0 135.216 110.16 ;
    LAYER SLVTN ;
     RECT  0 0 135.216 110.16 ;
    LAYER SLVTP ;
     RECT  0 0 135.216 110.16 ;
    LAYER M1 ;
     RECT  0 0 135.216 110.16 ;
    LAYER M2 ;
     RECT  0 0 135.216 110.16 ;
    LAYER M3 ;
     RECT  0 0 135.216 110.16 ;
    LAYER M4 ;
     RECT  0 0 135.216 110.16 ;
    LAYER M5 ;
     RECT  0 0 135.216 110.16 ;
  END
END dwe_lane
END LIBRARY
