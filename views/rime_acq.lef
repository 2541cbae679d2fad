# Abstract of rime_acq, written by flow/views.tcl
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rime_acq
  FOREIGN rime_acq 0 0 ;
  CLASS BLOCK ;
  SIZE 255.42 BY 127.71 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  225.216 127.626 225.24 127.71 ;
    END
  END clk
  PIN ring_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  197.568 127.626 197.592 127.71 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.96 127.626 192.984 127.71 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.672 127.626 192.696 127.71 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.384 127.626 192.408 127.71 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.096 127.626 192.12 127.71 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.656 127.626 190.68 127.71 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.368 127.626 190.392 127.71 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.08 127.626 190.104 127.71 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.232 127.626 191.256 127.71 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.944 127.626 190.968 127.71 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.84 127.626 195.864 127.71 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.144 127.626 198.168 127.71 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.416 127.626 196.44 127.71 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.704 127.626 196.728 127.71 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.808 127.626 191.832 127.71 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.52 127.626 191.544 127.71 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.28 127.626 197.304 127.71 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.856 127.626 197.88 127.71 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.992 127.626 197.016 127.71 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.128 127.626 196.152 127.71 ;
    END
  END ring_rst_n
  PIN rpt_bin[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 90.144 255.42 90.168 ;
    END
  END rpt_bin[0]
  PIN rpt_bin[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 98.784 255.42 98.808 ;
    END
  END rpt_bin[1]
  PIN rpt_bin[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 101.664 255.42 101.688 ;
    END
  END rpt_bin[2]
  PIN rpt_bin[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 100.512 255.42 100.536 ;
    END
  END rpt_bin[3]
  PIN rpt_bin[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 99.072 255.42 99.096 ;
    END
  END rpt_bin[4]
  PIN rpt_bin[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 101.376 255.42 101.4 ;
    END
  END rpt_bin[5]
  PIN rpt_bin[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 100.224 255.42 100.248 ;
    END
  END rpt_bin[6]
  PIN rpt_bin[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 100.8 255.42 100.824 ;
    END
  END rpt_bin[7]
  PIN rpt_delay[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 88.416 255.42 88.44 ;
    END
  END rpt_delay[0]
  PIN rpt_delay[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 99.936 255.42 99.96 ;
    END
  END rpt_delay[10]
  PIN rpt_delay[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 99.36 255.42 99.384 ;
    END
  END rpt_delay[11]
  PIN rpt_delay[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 94.176 255.42 94.2 ;
    END
  END rpt_delay[12]
  PIN rpt_delay[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 91.008 255.42 91.032 ;
    END
  END rpt_delay[13]
  PIN rpt_delay[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 89.568 255.42 89.592 ;
    END
  END rpt_delay[14]
  PIN rpt_delay[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 88.704 255.42 88.728 ;
    END
  END rpt_delay[1]
  PIN rpt_delay[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 84.96 255.42 84.984 ;
    END
  END rpt_delay[2]
  PIN rpt_delay[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 82.368 255.42 82.392 ;
    END
  END rpt_delay[3]
  PIN rpt_delay[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 83.232 255.42 83.256 ;
    END
  END rpt_delay[4]
  PIN rpt_delay[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 81.792 255.42 81.816 ;
    END
  END rpt_delay[5]
  PIN rpt_delay[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 86.976 255.42 87 ;
    END
  END rpt_delay[6]
  PIN rpt_delay[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 89.856 255.42 89.88 ;
    END
  END rpt_delay[7]
  PIN rpt_delay[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 101.088 255.42 101.112 ;
    END
  END rpt_delay[8]
  PIN rpt_delay[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 99.648 255.42 99.672 ;
    END
  END rpt_delay[9]
  PIN rpt_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 81.504 255.42 81.528 ;
    END
  END rpt_last
  PIN rpt_metric[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 98.496 255.42 98.52 ;
    END
  END rpt_metric[0]
  PIN rpt_metric[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 93.888 255.42 93.912 ;
    END
  END rpt_metric[10]
  PIN rpt_metric[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 93.6 255.42 93.624 ;
    END
  END rpt_metric[11]
  PIN rpt_metric[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 92.16 255.42 92.184 ;
    END
  END rpt_metric[12]
  PIN rpt_metric[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 87.552 255.42 87.576 ;
    END
  END rpt_metric[13]
  PIN rpt_metric[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 87.264 255.42 87.288 ;
    END
  END rpt_metric[14]
  PIN rpt_metric[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 86.112 255.42 86.136 ;
    END
  END rpt_metric[15]
  PIN rpt_metric[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 86.4 255.42 86.424 ;
    END
  END rpt_metric[16]
  PIN rpt_metric[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 84.384 255.42 84.408 ;
    END
  END rpt_metric[17]
  PIN rpt_metric[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 83.808 255.42 83.832 ;
    END
  END rpt_metric[18]
  PIN rpt_metric[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 82.656 255.42 82.68 ;
    END
  END rpt_metric[19]
  PIN rpt_metric[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 97.632 255.42 97.656 ;
    END
  END rpt_metric[1]
  PIN rpt_metric[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 84.096 255.42 84.12 ;
    END
  END rpt_metric[20]
  PIN rpt_metric[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 80.352 255.42 80.376 ;
    END
  END rpt_metric[21]
  PIN rpt_metric[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 80.928 255.42 80.952 ;
    END
  END rpt_metric[22]
  PIN rpt_metric[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 83.52 255.42 83.544 ;
    END
  END rpt_metric[23]
  PIN rpt_metric[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 79.776 255.42 79.8 ;
    END
  END rpt_metric[24]
  PIN rpt_metric[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 88.128 255.42 88.152 ;
    END
  END rpt_metric[25]
  PIN rpt_metric[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 87.84 255.42 87.864 ;
    END
  END rpt_metric[26]
  PIN rpt_metric[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 81.216 255.42 81.24 ;
    END
  END rpt_metric[27]
  PIN rpt_metric[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 84.672 255.42 84.696 ;
    END
  END rpt_metric[28]
  PIN rpt_metric[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 82.08 255.42 82.104 ;
    END
  END rpt_metric[29]
  PIN rpt_metric[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 98.208 255.42 98.232 ;
    END
  END rpt_metric[2]
  PIN rpt_metric[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 82.944 255.42 82.968 ;
    END
  END rpt_metric[30]
  PIN rpt_metric[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 88.992 255.42 89.016 ;
    END
  END rpt_metric[31]
  PIN rpt_metric[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 97.344 255.42 97.368 ;
    END
  END rpt_metric[3]
  PIN rpt_metric[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 97.92 255.42 97.944 ;
    END
  END rpt_metric[4]
  PIN rpt_metric[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 97.056 255.42 97.08 ;
    END
  END rpt_metric[5]
  PIN rpt_metric[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 96.48 255.42 96.504 ;
    END
  END rpt_metric[6]
  PIN rpt_metric[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 95.904 255.42 95.928 ;
    END
  END rpt_metric[7]
  PIN rpt_metric[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 95.616 255.42 95.64 ;
    END
  END rpt_metric[8]
  PIN rpt_metric[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 94.464 255.42 94.488 ;
    END
  END rpt_metric[9]
  PIN rpt_rank[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 80.064 255.42 80.088 ;
    END
  END rpt_rank[0]
  PIN rpt_rank[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 80.64 255.42 80.664 ;
    END
  END rpt_rank[1]
  PIN rpt_tag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 105.408 255.42 105.432 ;
    END
  END rpt_tag[0]
  PIN rpt_tag[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 106.56 255.42 106.584 ;
    END
  END rpt_tag[1]
  PIN rpt_tag[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 114.048 255.42 114.072 ;
    END
  END rpt_tag[2]
  PIN rpt_tag[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 119.232 255.42 119.256 ;
    END
  END rpt_tag[3]
  PIN rpt_tag[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 119.808 255.42 119.832 ;
    END
  END rpt_tag[4]
  PIN rpt_tag[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 120.384 255.42 120.408 ;
    END
  END rpt_tag[5]
  PIN rpt_tag[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 119.52 255.42 119.544 ;
    END
  END rpt_tag[6]
  PIN rpt_tag[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 120.096 255.42 120.12 ;
    END
  END rpt_tag[7]
  PIN rpt_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.336 89.28 255.42 89.304 ;
    END
  END rpt_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.64 127.626 188.664 127.71 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.456 0 183.48 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.952 0 137.976 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.24 0 138.264 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.528 0 138.552 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.816 0 138.84 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.104 0 139.128 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.392 0 139.416 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.68 0 139.704 0.084 ;
    END
  END scan_in[15]
  PIN scan_in[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.968 0 139.992 0.084 ;
    END
  END scan_in[16]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.256 0 140.28 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.544 0 140.568 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.832 0 140.856 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.12 0 141.144 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.408 0 141.432 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.696 0 141.72 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.984 0 142.008 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.272 0 142.296 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.56 0 142.584 0.084 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.848 0 142.872 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.136 0 143.16 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.424 0 143.448 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.712 0 143.736 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144 0 144.024 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.288 0 144.312 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.576 0 144.6 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.864 0 144.888 0.084 ;
    END
  END scan_out[16]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.152 0 145.176 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.44 0 145.464 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.728 0 145.752 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.016 0 146.04 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.304 0 146.328 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.592 0 146.616 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.88 0 146.904 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.168 0 147.192 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.456 0 147.48 0.084 ;
    END
  END scan_out[9]
  PIN smp_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.68 0.084 67.704 ;
    END
  END smp_i[0]
  PIN smp_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.968 0.084 67.992 ;
    END
  END smp_i[1]
  PIN smp_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.256 0.084 68.28 ;
    END
  END smp_i[2]
  PIN smp_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.544 0.084 68.568 ;
    END
  END smp_i[3]
  PIN smp_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.832 0.084 68.856 ;
    END
  END smp_q[0]
  PIN smp_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.12 0.084 69.144 ;
    END
  END smp_q[1]
  PIN smp_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.408 0.084 69.432 ;
    END
  END smp_q[2]
  PIN smp_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.696 0.084 69.72 ;
    END
  END smp_q[3]
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.392 0.084 67.416 ;
    END
  END smp_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.84 0 195.864 0.084 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  6.048 4.36 245.72 5.96 ;
        RECT  6.048 15.16 245.72 16.76 ;
        RECT  6.048 25.96 245.72 27.56 ;
        RECT  6.048 36.76 245.72 38.36 ;
        RECT  6.048 47.56 245.72 49.16 ;
        RECT  6.048 58.36 245.72 59.96 ;
        RECT  6.048 69.16 245.72 70.76 ;
        RECT  6.048 79.96 245.72 81.56 ;
        RECT  6.048 90.76 245.72 92.36 ;
        RECT  6.048 101.56 245.72 103.16 ;
        RECT  6.048 112.36 245.72 113.96 ;
        RECT  6.048 123.16 245.72 124.76 ;
    END
    PORT
      LAYER M9 ;
        RECT  244.12 2.151 245.72 125.559 ;
        RECT  233.32 2.151 234.92 125.559 ;
        RECT  222.52 2.151 224.12 125.559 ;
        RECT  211.72 2.151 213.32 125.559 ;
        RECT  200.92 2.151 202.52 125.559 ;
        RECT  190.12 2.151 191.72 125.559 ;
        RECT  179.32 2.151 180.92 125.559 ;
        RECT  168.52 2.151 170.12 125.559 ;
        RECT  157.72 2.151 159.32 125.559 ;
        RECT  146.92 2.151 148.52 125.559 ;
        RECT  136.12 2.151 137.72 125.559 ;
        RECT  125.32 2.151 126.92 125.559 ;
        RECT  114.52 2.151 116.12 125.559 ;
        RECT  103.72 2.151 105.32 125.559 ;
        RECT  92.92 2.151 94.52 125.559 ;
        RECT  82.12 2.151 83.72 125.559 ;
        RECT  71.32 2.151 72.92 125.559 ;
        RECT  60.52 2.151 62.12 125.559 ;
        RECT  49.72 2.151 51.32 125.559 ;
        RECT  38.92 2.151 40.52 125.559 ;
        RECT  28.12 2.151 29.72 125.559 ;
        RECT  17.32 2.151 18.92 125.559 ;
        RECT  6.52 2.151 8.12 125.559 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  6.72 6.36 247.72 7.96 ;
        RECT  6.72 17.16 247.72 18.76 ;
        RECT  6.72 27.96 247.72 29.56 ;
        RECT  6.72 38.76 247.72 40.36 ;
        RECT  6.72 49.56 247.72 51.16 ;
        RECT  6.72 60.36 247.72 61.96 ;
        RECT  6.72 71.16 247.72 72.76 ;
        RECT  6.72 81.96 247.72 83.56 ;
        RECT  6.72 92.76 247.72 94.36 ;
        RECT  6.72 103.56 247.72 105.16 ;
        RECT  6.72 114.36 247.72 115.96 ;
    END
    PORT
      LAYER M9 ;
        RECT  246.12 2.151 247.72 125.559 ;
        RECT  235.32 2.151 236.92 125.559 ;
        RECT  224.52 2.151 226.12 125.559 ;
        RECT  213.72 2.151 215.32 125.559 ;
        RECT  202.92 2.151 204.52 125.559 ;
        RECT  192.12 2.151 193.72 125.559 ;
        RECT  181.32 2.151 182.92 125.559 ;
        RECT  170.52 2.151 172.12 125.559 ;
        RECT  159.72 2.151 161.32 125.559 ;
        RECT  148.92 2.151 150.52 125.559 ;
        RECT  138.12 2.151 139.72 125.559 ;
        RECT  127.32 2.151 128.92 125.559 ;
        RECT  116.52 2.151 118.12 125.559 ;
        RECT  105.72 2.151 107.32 125.559 ;
        RECT  94.92 2.151 96.52 125.559 ;
        RECT  84.12 2.151 85.72 125.559 ;
        RECT  73.32 2.151 74.92 125.559 ;
        RECT  62.52 2.151 64.12 125.559 ;
        RECT  51.72 2.151 53.32 125.559 ;
        RECT  40.92 2.151 42.52 125.559 ;
        RECT  30.12 2.151 31.72 125.559 ;
        RECT  19.32 2.151 20.92 125.559 ;
        RECT  8.52 2.151 10.12 125.559 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 255.42 127.71 ;
    LAYER M2 ;
     RECT  0 0 255.42 127.71 ;
    LAYER M3 ;
     RECT  0 0 255.42 127.71 ;
    LAYER M4 ;
     RECT  0 0 255.42 127.71 ;
    LAYER M5 ;
     RECT  0 0 255.42 127.71 ;
    LAYER M6 ;
     RECT  0 0 255.42 127.71 ;
    LAYER M7 ;
     RECT  0 0 255.42 127.71 ;
  END
END rime_acq
END LIBRARY
