VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dwe_lane
  FOREIGN dwe_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 136.08 BY 110.16 ;
  PIN cell_beat[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.768 110.076 48.792 110.16 ;
    END
  END cell_beat[0]
  PIN cell_beat[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.864 110.076 48.888 110.16 ;
    END
  END cell_beat[1]
  PIN cell_beat[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.96 110.076 48.984 110.16 ;
    END
  END cell_beat[2]
  PIN cell_beat[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.056 110.076 49.08 110.16 ;
    END
  END cell_beat[3]
  PIN cell_beat[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.152 110.076 49.176 110.16 ;
    END
  END cell_beat[4]
  PIN cell_beat[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.248 110.076 49.272 110.16 ;
    END
  END cell_beat[5]
  PIN cell_beat[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.344 110.076 49.368 110.16 ;
    END
  END cell_beat[6]
  PIN cell_beat[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.44 110.076 49.464 110.16 ;
    END
  END cell_beat[7]
  PIN cell_bit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.672 110.076 48.696 110.16 ;
    END
  END cell_bit
  PIN cell_close
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.48 110.076 48.504 110.16 ;
    END
  END cell_close
  PIN cell_final
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.384 110.076 48.408 110.16 ;
    END
  END cell_final
  PIN cell_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.288 110.076 48.312 110.16 ;
    END
  END cell_first
  PIN cell_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.536 110.076 49.56 110.16 ;
    END
  END cell_i[0]
  PIN cell_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.632 110.076 49.656 110.16 ;
    END
  END cell_i[1]
  PIN cell_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.728 110.076 49.752 110.16 ;
    END
  END cell_i[2]
  PIN cell_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.824 110.076 49.848 110.16 ;
    END
  END cell_i[3]
  PIN cell_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.92 110.076 49.944 110.16 ;
    END
  END cell_i[4]
  PIN cell_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.016 110.076 50.04 110.16 ;
    END
  END cell_i[5]
  PIN cell_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.112 110.076 50.136 110.16 ;
    END
  END cell_i[6]
  PIN cell_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.208 110.076 50.232 110.16 ;
    END
  END cell_i[7]
  PIN cell_known
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.576 110.076 48.6 110.16 ;
    END
  END cell_known
  PIN cell_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.304 110.076 50.328 110.16 ;
    END
  END cell_q[0]
  PIN cell_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.4 110.076 50.424 110.16 ;
    END
  END cell_q[1]
  PIN cell_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.496 110.076 50.52 110.16 ;
    END
  END cell_q[2]
  PIN cell_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.592 110.076 50.616 110.16 ;
    END
  END cell_q[3]
  PIN cell_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.688 110.076 50.712 110.16 ;
    END
  END cell_q[4]
  PIN cell_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.784 110.076 50.808 110.16 ;
    END
  END cell_q[5]
  PIN cell_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.88 110.076 50.904 110.16 ;
    END
  END cell_q[6]
  PIN cell_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.976 110.076 51 110.16 ;
    END
  END cell_q[7]
  PIN cell_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.192 110.076 48.216 110.16 ;
    END
  END cell_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.608 110.076 52.632 110.16 ;
    END
  END clk
  PIN res_beat[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.248 110.076 85.272 110.16 ;
    END
  END res_beat[0]
  PIN res_beat[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.344 110.076 85.368 110.16 ;
    END
  END res_beat[1]
  PIN res_beat[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.44 110.076 85.464 110.16 ;
    END
  END res_beat[2]
  PIN res_beat[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.536 110.076 85.56 110.16 ;
    END
  END res_beat[3]
  PIN res_beat[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.632 110.076 85.656 110.16 ;
    END
  END res_beat[4]
  PIN res_beat[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.728 110.076 85.752 110.16 ;
    END
  END res_beat[5]
  PIN res_beat[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.824 110.076 85.848 110.16 ;
    END
  END res_beat[6]
  PIN res_beat[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.92 110.076 85.944 110.16 ;
    END
  END res_beat[7]
  PIN res_close
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.152 110.076 85.176 110.16 ;
    END
  END res_close
  PIN res_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.84 110.076 87.864 110.16 ;
    END
  END res_i[0]
  PIN res_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.8 110.076 88.824 110.16 ;
    END
  END res_i[10]
  PIN res_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.896 110.076 88.92 110.16 ;
    END
  END res_i[11]
  PIN res_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.992 110.076 89.016 110.16 ;
    END
  END res_i[12]
  PIN res_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.088 110.076 89.112 110.16 ;
    END
  END res_i[13]
  PIN res_i[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.184 110.076 89.208 110.16 ;
    END
  END res_i[14]
  PIN res_i[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.28 110.076 89.304 110.16 ;
    END
  END res_i[15]
  PIN res_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.936 110.076 87.96 110.16 ;
    END
  END res_i[1]
  PIN res_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.032 110.076 88.056 110.16 ;
    END
  END res_i[2]
  PIN res_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.128 110.076 88.152 110.16 ;
    END
  END res_i[3]
  PIN res_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.224 110.076 88.248 110.16 ;
    END
  END res_i[4]
  PIN res_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.32 110.076 88.344 110.16 ;
    END
  END res_i[5]
  PIN res_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.416 110.076 88.44 110.16 ;
    END
  END res_i[6]
  PIN res_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.512 110.076 88.536 110.16 ;
    END
  END res_i[7]
  PIN res_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.608 110.076 88.632 110.16 ;
    END
  END res_i[8]
  PIN res_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.704 110.076 88.728 110.16 ;
    END
  END res_i[9]
  PIN res_metric[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.304 110.076 86.328 110.16 ;
    END
  END res_metric[0]
  PIN res_metric[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.264 110.076 87.288 110.16 ;
    END
  END res_metric[10]
  PIN res_metric[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.36 110.076 87.384 110.16 ;
    END
  END res_metric[11]
  PIN res_metric[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.456 110.076 87.48 110.16 ;
    END
  END res_metric[12]
  PIN res_metric[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.552 110.076 87.576 110.16 ;
    END
  END res_metric[13]
  PIN res_metric[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.648 110.076 87.672 110.16 ;
    END
  END res_metric[14]
  PIN res_metric[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.744 110.076 87.768 110.16 ;
    END
  END res_metric[15]
  PIN res_metric[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.4 110.076 86.424 110.16 ;
    END
  END res_metric[1]
  PIN res_metric[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.496 110.076 86.52 110.16 ;
    END
  END res_metric[2]
  PIN res_metric[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.592 110.076 86.616 110.16 ;
    END
  END res_metric[3]
  PIN res_metric[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.688 110.076 86.712 110.16 ;
    END
  END res_metric[4]
  PIN res_metric[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.784 110.076 86.808 110.16 ;
    END
  END res_metric[5]
  PIN res_metric[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.88 110.076 86.904 110.16 ;
    END
  END res_metric[6]
  PIN res_metric[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.976 110.076 87 110.16 ;
    END
  END res_metric[7]
  PIN res_metric[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.072 110.076 87.096 110.16 ;
    END
  END res_metric[8]
  PIN res_metric[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.168 110.076 87.192 110.16 ;
    END
  END res_metric[9]
  PIN res_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.376 110.076 89.4 110.16 ;
    END
  END res_q[0]
  PIN res_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.336 110.076 90.36 110.16 ;
    END
  END res_q[10]
  PIN res_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.432 110.076 90.456 110.16 ;
    END
  END res_q[11]
  PIN res_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.528 110.076 90.552 110.16 ;
    END
  END res_q[12]
  PIN res_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.624 110.076 90.648 110.16 ;
    END
  END res_q[13]
  PIN res_q[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.72 110.076 90.744 110.16 ;
    END
  END res_q[14]
  PIN res_q[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.816 110.076 90.84 110.16 ;
    END
  END res_q[15]
  PIN res_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.472 110.076 89.496 110.16 ;
    END
  END res_q[1]
  PIN res_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.568 110.076 89.592 110.16 ;
    END
  END res_q[2]
  PIN res_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.664 110.076 89.688 110.16 ;
    END
  END res_q[3]
  PIN res_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.76 110.076 89.784 110.16 ;
    END
  END res_q[4]
  PIN res_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.856 110.076 89.88 110.16 ;
    END
  END res_q[5]
  PIN res_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.952 110.076 89.976 110.16 ;
    END
  END res_q[6]
  PIN res_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.048 110.076 90.072 110.16 ;
    END
  END res_q[7]
  PIN res_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.144 110.076 90.168 110.16 ;
    END
  END res_q[8]
  PIN res_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.24 110.076 90.264 110.16 ;
    END
  END res_q[9]
  PIN res_state[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.016 110.076 86.04 110.16 ;
    END
  END res_state[0]
  PIN res_state[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.112 110.076 86.136 110.16 ;
    END
  END res_state[1]
  PIN res_state[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.208 110.076 86.232 110.16 ;
    END
  END res_state[2]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.056 110.076 85.08 110.16 ;
    END
  END res_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.704 110.076 52.728 110.16 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.8 110.076 52.824 110.16 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.896 110.076 52.92 110.16 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.992 110.076 53.016 110.16 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.088 110.076 53.112 110.16 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.184 110.076 53.208 110.16 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.28 110.076 53.304 110.16 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.376 110.076 53.4 110.16 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.472 110.076 53.496 110.16 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.568 110.076 53.592 110.16 ;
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
     RECT  0 0 136.08 110.16 ;
    LAYER LVTP ;
     RECT  0 0 136.08 110.16 ;
    LAYER SLVTN ;
     RECT  0 0 136.08 110.16 ;
    LAYER SLVTP ;
     RECT  0 0 136.08 110.16 ;
    LAYER M1 ;
     RECT  0 0 136.08 110.16 ;
    LAYER M2 ;
     RECT  0 0 136.08 110.16 ;
    LAYER M3 ;
     RECT  0 0 136.08 110.16 ;
    LAYER M4 ;
     RECT  0 0 136.08 110.16 ;
    LAYER M5 ;
     RECT  0 0 136.08 110.16 ;
  END
END dwe_lane
END LIBRARY
