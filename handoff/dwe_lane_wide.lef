VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dwe_lane
  FOREIGN dwe_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 78.192 BY 192.24 ;
  PIN cell_beat[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.216 192.156 21.24 192.24 ;
    END
  END cell_beat[0]
  PIN cell_beat[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.312 192.156 21.336 192.24 ;
    END
  END cell_beat[1]
  PIN cell_beat[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.408 192.156 21.432 192.24 ;
    END
  END cell_beat[2]
  PIN cell_beat[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.504 192.156 21.528 192.24 ;
    END
  END cell_beat[3]
  PIN cell_beat[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.6 192.156 21.624 192.24 ;
    END
  END cell_beat[4]
  PIN cell_beat[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.696 192.156 21.72 192.24 ;
    END
  END cell_beat[5]
  PIN cell_beat[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.792 192.156 21.816 192.24 ;
    END
  END cell_beat[6]
  PIN cell_beat[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.888 192.156 21.912 192.24 ;
    END
  END cell_beat[7]
  PIN cell_bit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.12 192.156 21.144 192.24 ;
    END
  END cell_bit
  PIN cell_close
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.928 192.156 20.952 192.24 ;
    END
  END cell_close
  PIN cell_final
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.832 192.156 20.856 192.24 ;
    END
  END cell_final
  PIN cell_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.736 192.156 20.76 192.24 ;
    END
  END cell_first
  PIN cell_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.984 192.156 22.008 192.24 ;
    END
  END cell_i[0]
  PIN cell_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.08 192.156 22.104 192.24 ;
    END
  END cell_i[1]
  PIN cell_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.176 192.156 22.2 192.24 ;
    END
  END cell_i[2]
  PIN cell_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.272 192.156 22.296 192.24 ;
    END
  END cell_i[3]
  PIN cell_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.368 192.156 22.392 192.24 ;
    END
  END cell_i[4]
  PIN cell_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.464 192.156 22.488 192.24 ;
    END
  END cell_i[5]
  PIN cell_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.56 192.156 22.584 192.24 ;
    END
  END cell_i[6]
  PIN cell_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.656 192.156 22.68 192.24 ;
    END
  END cell_i[7]
  PIN cell_known
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.024 192.156 21.048 192.24 ;
    END
  END cell_known
  PIN cell_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.752 192.156 22.776 192.24 ;
    END
  END cell_q[0]
  PIN cell_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.848 192.156 22.872 192.24 ;
    END
  END cell_q[1]
  PIN cell_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.944 192.156 22.968 192.24 ;
    END
  END cell_q[2]
  PIN cell_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.04 192.156 23.064 192.24 ;
    END
  END cell_q[3]
  PIN cell_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.136 192.156 23.16 192.24 ;
    END
  END cell_q[4]
  PIN cell_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.232 192.156 23.256 192.24 ;
    END
  END cell_q[5]
  PIN cell_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.328 192.156 23.352 192.24 ;
    END
  END cell_q[6]
  PIN cell_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.424 192.156 23.448 192.24 ;
    END
  END cell_q[7]
  PIN cell_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.64 192.156 20.664 192.24 ;
    END
  END cell_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.808 192.156 35.832 192.24 ;
    END
  END clk
  PIN res_beat[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.368 192.156 46.392 192.24 ;
    END
  END res_beat[0]
  PIN res_beat[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.464 192.156 46.488 192.24 ;
    END
  END res_beat[1]
  PIN res_beat[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.56 192.156 46.584 192.24 ;
    END
  END res_beat[2]
  PIN res_beat[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.656 192.156 46.68 192.24 ;
    END
  END res_beat[3]
  PIN res_beat[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.752 192.156 46.776 192.24 ;
    END
  END res_beat[4]
  PIN res_beat[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.848 192.156 46.872 192.24 ;
    END
  END res_beat[5]
  PIN res_beat[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.944 192.156 46.968 192.24 ;
    END
  END res_beat[6]
  PIN res_beat[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.04 192.156 47.064 192.24 ;
    END
  END res_beat[7]
  PIN res_close
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.272 192.156 46.296 192.24 ;
    END
  END res_close
  PIN res_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.96 192.156 48.984 192.24 ;
    END
  END res_i[0]
  PIN res_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.92 192.156 49.944 192.24 ;
    END
  END res_i[10]
  PIN res_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.016 192.156 50.04 192.24 ;
    END
  END res_i[11]
  PIN res_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.112 192.156 50.136 192.24 ;
    END
  END res_i[12]
  PIN res_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.208 192.156 50.232 192.24 ;
    END
  END res_i[13]
  PIN res_i[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.304 192.156 50.328 192.24 ;
    END
  END res_i[14]
  PIN res_i[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.4 192.156 50.424 192.24 ;
    END
  END res_i[15]
  PIN res_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.056 192.156 49.08 192.24 ;
    END
  END res_i[1]
  PIN res_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.152 192.156 49.176 192.24 ;
    END
  END res_i[2]
  PIN res_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.248 192.156 49.272 192.24 ;
    END
  END res_i[3]
  PIN res_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.344 192.156 49.368 192.24 ;
    END
  END res_i[4]
  PIN res_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.44 192.156 49.464 192.24 ;
    END
  END res_i[5]
  PIN res_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.536 192.156 49.56 192.24 ;
    END
  END res_i[6]
  PIN res_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.632 192.156 49.656 192.24 ;
    END
  END res_i[7]
  PIN res_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.728 192.156 49.752 192.24 ;
    END
  END res_i[8]
  PIN res_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.824 192.156 49.848 192.24 ;
    END
  END res_i[9]
  PIN res_metric[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.424 192.156 47.448 192.24 ;
    END
  END res_metric[0]
  PIN res_metric[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.384 192.156 48.408 192.24 ;
    END
  END res_metric[10]
  PIN res_metric[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.48 192.156 48.504 192.24 ;
    END
  END res_metric[11]
  PIN res_metric[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.576 192.156 48.6 192.24 ;
    END
  END res_metric[12]
  PIN res_metric[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.672 192.156 48.696 192.24 ;
    END
  END res_metric[13]
  PIN res_metric[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.768 192.156 48.792 192.24 ;
    END
  END res_metric[14]
  PIN res_metric[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.864 192.156 48.888 192.24 ;
    END
  END res_metric[15]
  PIN res_metric[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.52 192.156 47.544 192.24 ;
    END
  END res_metric[1]
  PIN res_metric[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.616 192.156 47.64 192.24 ;
    END
  END res_metric[2]
  PIN res_metric[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.712 192.156 47.736 192.24 ;
    END
  END res_metric[3]
  PIN res_metric[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.808 192.156 47.832 192.24 ;
    END
  END res_metric[4]
  PIN res_metric[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.904 192.156 47.928 192.24 ;
    END
  END res_metric[5]
  PIN res_metric[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48 192.156 48.024 192.24 ;
    END
  END res_metric[6]
  PIN res_metric[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.096 192.156 48.12 192.24 ;
    END
  END res_metric[7]
  PIN res_metric[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.192 192.156 48.216 192.24 ;
    END
  END res_metric[8]
  PIN res_metric[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.288 192.156 48.312 192.24 ;
    END
  END res_metric[9]
  PIN res_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.496 192.156 50.52 192.24 ;
    END
  END res_q[0]
  PIN res_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.456 192.156 51.48 192.24 ;
    END
  END res_q[10]
  PIN res_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.552 192.156 51.576 192.24 ;
    END
  END res_q[11]
  PIN res_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.648 192.156 51.672 192.24 ;
    END
  END res_q[12]
  PIN res_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.744 192.156 51.768 192.24 ;
    END
  END res_q[13]
  PIN res_q[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.84 192.156 51.864 192.24 ;
    END
  END res_q[14]
  PIN res_q[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.936 192.156 51.96 192.24 ;
    END
  END res_q[15]
  PIN res_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.592 192.156 50.616 192.24 ;
    END
  END res_q[1]
  PIN res_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.688 192.156 50.712 192.24 ;
    END
  END res_q[2]
  PIN res_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.784 192.156 50.808 192.24 ;
    END
  END res_q[3]
  PIN res_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.88 192.156 50.904 192.24 ;
    END
  END res_q[4]
  PIN res_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.976 192.156 51 192.24 ;
    END
  END res_q[5]
  PIN res_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.072 192.156 51.096 192.24 ;
    END
  END res_q[6]
  PIN res_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.168 192.156 51.192 192.24 ;
    END
  END res_q[7]
  PIN res_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.264 192.156 51.288 192.24 ;
    END
  END res_q[8]
  PIN res_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.36 192.156 51.384 192.24 ;
    END
  END res_q[9]
  PIN res_state[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.136 192.156 47.16 192.24 ;
    END
  END res_state[0]
  PIN res_state[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.232 192.156 47.256 192.24 ;
    END
  END res_state[1]
  PIN res_state[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.328 192.156 47.352 192.24 ;
    END
  END res_state[2]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.176 192.156 46.2 192.24 ;
    END
  END res_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.904 192.156 35.928 192.24 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36 192.156 36.024 192.24 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.096 192.156 36.12 192.24 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.192 192.156 36.216 192.24 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.288 192.156 36.312 192.24 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.384 192.156 36.408 192.24 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.48 192.156 36.504 192.24 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.576 192.156 36.6 192.24 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.672 192.156 36.696 192.24 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.768 192.156 36.792 192.24 ;
    END
  END scan_out[3]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  71.928 1.071 72.048 191.169 ;
        RECT  66.528 1.071 66.648 191.169 ;
        RECT  61.128 1.071 61.248 191.169 ;
        RECT  55.728 1.071 55.848 191.169 ;
        RECT  50.328 1.071 50.448 191.169 ;
        RECT  44.928 1.071 45.048 191.169 ;
        RECT  39.528 1.071 39.648 191.169 ;
        RECT  34.128 1.071 34.248 191.169 ;
        RECT  28.728 1.071 28.848 191.169 ;
        RECT  23.328 1.071 23.448 191.169 ;
        RECT  17.928 1.071 18.048 191.169 ;
        RECT  12.528 1.071 12.648 191.169 ;
        RECT  7.128 1.071 7.248 191.169 ;
        RECT  1.728 1.071 1.848 191.169 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  71.736 1.057 71.856 191.183 ;
        RECT  66.336 1.057 66.456 191.183 ;
        RECT  60.936 1.057 61.056 191.183 ;
        RECT  55.536 1.057 55.656 191.183 ;
        RECT  50.136 1.057 50.256 191.183 ;
        RECT  44.736 1.057 44.856 191.183 ;
        RECT  39.336 1.057 39.456 191.183 ;
        RECT  33.936 1.057 34.056 191.183 ;
        RECT  28.536 1.057 28.656 191.183 ;
        RECT  23.136 1.057 23.256 191.183 ;
        RECT  17.736 1.057 17.856 191.183 ;
        RECT  12.336 1.057 12.456 191.183 ;
        RECT  6.936 1.057 7.056 191.183 ;
        RECT  1.536 1.057 1.656 191.183 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 78.192 192.24 ;
    LAYER LVTP ;
     RECT  0 0 78.192 192.24 ;
    LAYER SLVTN ;
     RECT  0 0 78.192 192.24 ;
    LAYER SLVTP ;
     RECT  0 0 78.192 192.24 ;
    LAYER M1 ;
     RECT  0 0 78.192 192.24 ;
    LAYER M2 ;
     RECT  0 0 78.192 192.24 ;
    LAYER M3 ;
     RECT  0 0 78.192 192.24 ;
    LAYER M4 ;
     RECT  0 0 78.192 192.24 ;
    LAYER M5 ;
     RECT  0 0 78.192 192.24 ;
  END
END dwe_lane
END LIBRARY
