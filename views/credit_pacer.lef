# Written by make views (flow/views.tcl) from the routed block.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO credit_pacer
  FOREIGN credit_pacer 0 0 ;
  CLASS BLOCK ;
  SIZE 173.556 BY 115.83 ;
  PIN apb_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.32 0 82.344 0.084 ;
    END
  END apb_addr[0]
  PIN apb_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.736 0 86.76 0.084 ;
    END
  END apb_addr[10]
  PIN apb_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.696 0 87.72 0.084 ;
    END
  END apb_addr[11]
  PIN apb_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.04 0 89.064 0.084 ;
    END
  END apb_addr[1]
  PIN apb_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.768 0 90.792 0.084 ;
    END
  END apb_addr[2]
  PIN apb_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.448 0 86.472 0.084 ;
    END
  END apb_addr[3]
  PIN apb_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.352 0 86.376 0.084 ;
    END
  END apb_addr[4]
  PIN apb_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.928 0 86.952 0.084 ;
    END
  END apb_addr[5]
  PIN apb_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.136 0 89.16 0.084 ;
    END
  END apb_addr[6]
  PIN apb_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.16 0 86.184 0.084 ;
    END
  END apb_addr[7]
  PIN apb_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.064 0 86.088 0.084 ;
    END
  END apb_addr[8]
  PIN apb_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.024 0 87.048 0.084 ;
    END
  END apb_addr[9]
  PIN apb_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.288 0 90.312 0.084 ;
    END
  END apb_clk
  PIN apb_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.232 0 89.256 0.084 ;
    END
  END apb_enable
  PIN apb_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.776 0 85.8 0.084 ;
    END
  END apb_rdata[0]
  PIN apb_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.12 0 87.144 0.084 ;
    END
  END apb_rdata[10]
  PIN apb_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.68 0 85.704 0.084 ;
    END
  END apb_rdata[11]
  PIN apb_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.584 0 85.608 0.084 ;
    END
  END apb_rdata[12]
  PIN apb_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.328 0 89.352 0.084 ;
    END
  END apb_rdata[13]
  PIN apb_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.216 0 87.24 0.084 ;
    END
  END apb_rdata[14]
  PIN apb_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.392 0 85.416 0.084 ;
    END
  END apb_rdata[15]
  PIN apb_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.384 0 90.408 0.084 ;
    END
  END apb_rdata[16]
  PIN apb_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.2 0 85.224 0.084 ;
    END
  END apb_rdata[17]
  PIN apb_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.424 0 89.448 0.084 ;
    END
  END apb_rdata[18]
  PIN apb_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.104 0 85.128 0.084 ;
    END
  END apb_rdata[19]
  PIN apb_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.008 0 85.032 0.084 ;
    END
  END apb_rdata[1]
  PIN apb_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.912 0 84.936 0.084 ;
    END
  END apb_rdata[20]
  PIN apb_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.408 0 87.432 0.084 ;
    END
  END apb_rdata[21]
  PIN apb_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.52 0 89.544 0.084 ;
    END
  END apb_rdata[22]
  PIN apb_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.864 0 90.888 0.084 ;
    END
  END apb_rdata[23]
  PIN apb_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.624 0 84.648 0.084 ;
    END
  END apb_rdata[24]
  PIN apb_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.504 0 87.528 0.084 ;
    END
  END apb_rdata[25]
  PIN apb_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.056 0 91.08 0.084 ;
    END
  END apb_rdata[26]
  PIN apb_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.616 0 89.64 0.084 ;
    END
  END apb_rdata[27]
  PIN apb_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.336 0 84.36 0.084 ;
    END
  END apb_rdata[28]
  PIN apb_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.6 0 87.624 0.084 ;
    END
  END apb_rdata[29]
  PIN apb_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.24 0 84.264 0.084 ;
    END
  END apb_rdata[2]
  PIN apb_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.544 0 86.568 0.084 ;
    END
  END apb_rdata[30]
  PIN apb_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.712 0 89.736 0.084 ;
    END
  END apb_rdata[31]
  PIN apb_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.48 0 90.504 0.084 ;
    END
  END apb_rdata[3]
  PIN apb_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.952 0 83.976 0.084 ;
    END
  END apb_rdata[4]
  PIN apb_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.968 0 85.992 0.084 ;
    END
  END apb_rdata[5]
  PIN apb_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.76 0 83.784 0.084 ;
    END
  END apb_rdata[6]
  PIN apb_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.792 0 87.816 0.084 ;
    END
  END apb_rdata[7]
  PIN apb_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.56 0 88.584 0.084 ;
    END
  END apb_rdata[8]
  PIN apb_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.048 0 84.072 0.084 ;
    END
  END apb_rdata[9]
  PIN apb_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.568 0 83.592 0.084 ;
    END
  END apb_ready
  PIN apb_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.888 0 87.912 0.084 ;
    END
  END apb_rst_n
  PIN apb_sel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.432 0 84.456 0.084 ;
    END
  END apb_sel
  PIN apb_slverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.808 0 89.832 0.084 ;
    END
  END apb_slverr
  PIN apb_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.816 0 84.84 0.084 ;
    END
  END apb_wdata[0]
  PIN apb_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.984 0 88.008 0.084 ;
    END
  END apb_wdata[10]
  PIN apb_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.576 0 90.6 0.084 ;
    END
  END apb_wdata[11]
  PIN apb_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.376 0 83.4 0.084 ;
    END
  END apb_wdata[12]
  PIN apb_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.488 0 85.512 0.084 ;
    END
  END apb_wdata[13]
  PIN apb_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.08 0 88.104 0.084 ;
    END
  END apb_wdata[14]
  PIN apb_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.28 0 83.304 0.084 ;
    END
  END apb_wdata[15]
  PIN apb_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.872 0 85.896 0.084 ;
    END
  END apb_wdata[16]
  PIN apb_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.904 0 89.928 0.084 ;
    END
  END apb_wdata[17]
  PIN apb_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.176 0 88.2 0.084 ;
    END
  END apb_wdata[18]
  PIN apb_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.256 0 86.28 0.084 ;
    END
  END apb_wdata[19]
  PIN apb_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.184 0 83.208 0.084 ;
    END
  END apb_wdata[1]
  PIN apb_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.088 0 83.112 0.084 ;
    END
  END apb_wdata[20]
  PIN apb_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.272 0 88.296 0.084 ;
    END
  END apb_wdata[21]
  PIN apb_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.856 0 83.88 0.084 ;
    END
  END apb_wdata[22]
  PIN apb_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.832 0 86.856 0.084 ;
    END
  END apb_wdata[23]
  PIN apb_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.896 0 82.92 0.084 ;
    END
  END apb_wdata[24]
  PIN apb_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.368 0 88.392 0.084 ;
    END
  END apb_wdata[25]
  PIN apb_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.96 0 90.984 0.084 ;
    END
  END apb_wdata[26]
  PIN apb_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.704 0 82.728 0.084 ;
    END
  END apb_wdata[27]
  PIN apb_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90 0 90.024 0.084 ;
    END
  END apb_wdata[28]
  PIN apb_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.464 0 88.488 0.084 ;
    END
  END apb_wdata[29]
  PIN apb_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.144 0 84.168 0.084 ;
    END
  END apb_wdata[2]
  PIN apb_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.672 0 90.696 0.084 ;
    END
  END apb_wdata[30]
  PIN apb_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.608 0 82.632 0.084 ;
    END
  END apb_wdata[31]
  PIN apb_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.152 0 91.176 0.084 ;
    END
  END apb_wdata[3]
  PIN apb_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.64 0 86.664 0.084 ;
    END
  END apb_wdata[4]
  PIN apb_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.944 0 88.968 0.084 ;
    END
  END apb_wdata[5]
  PIN apb_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.472 0 83.496 0.084 ;
    END
  END apb_wdata[6]
  PIN apb_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.656 0 88.68 0.084 ;
    END
  END apb_wdata[7]
  PIN apb_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.664 0 83.688 0.084 ;
    END
  END apb_wdata[8]
  PIN apb_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.096 0 90.12 0.084 ;
    END
  END apb_wdata[9]
  PIN apb_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.528 0 84.552 0.084 ;
    END
  END apb_write
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.736 115.59 86.76 115.83 ;
    END
  END clk
  PIN desc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.096 0.084 54.12 ;
    END
  END desc_data[0]
  PIN desc_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.936 0.084 57.96 ;
    END
  END desc_data[10]
  PIN desc_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.032 0.084 58.056 ;
    END
  END desc_data[11]
  PIN desc_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.84 0.084 57.864 ;
    END
  END desc_data[12]
  PIN desc_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.92 0.084 55.944 ;
    END
  END desc_data[13]
  PIN desc_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.224 0.084 58.248 ;
    END
  END desc_data[14]
  PIN desc_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.32 0.084 58.344 ;
    END
  END desc_data[15]
  PIN desc_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.744 0.084 57.768 ;
    END
  END desc_data[16]
  PIN desc_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.416 0.084 58.44 ;
    END
  END desc_data[17]
  PIN desc_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.824 0.084 55.848 ;
    END
  END desc_data[18]
  PIN desc_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.608 0.084 58.632 ;
    END
  END desc_data[19]
  PIN desc_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.864 0.084 54.888 ;
    END
  END desc_data[1]
  PIN desc_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.704 0.084 58.728 ;
    END
  END desc_data[20]
  PIN desc_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.8 0.084 58.824 ;
    END
  END desc_data[21]
  PIN desc_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.728 0.084 55.752 ;
    END
  END desc_data[22]
  PIN desc_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.552 0.084 57.576 ;
    END
  END desc_data[23]
  PIN desc_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.992 0.084 59.016 ;
    END
  END desc_data[24]
  PIN desc_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.512 0.084 58.536 ;
    END
  END desc_data[25]
  PIN desc_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.896 0.084 82.92 ;
    END
  END desc_data[26]
  PIN desc_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.8 0.084 82.824 ;
    END
  END desc_data[27]
  PIN desc_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.704 0.084 82.728 ;
    END
  END desc_data[28]
  PIN desc_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.608 0.084 82.632 ;
    END
  END desc_data[29]
  PIN desc_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.184 0.084 59.208 ;
    END
  END desc_data[2]
  PIN desc_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.512 0.084 82.536 ;
    END
  END desc_data[30]
  PIN desc_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.416 0.084 82.44 ;
    END
  END desc_data[31]
  PIN desc_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.632 0.084 55.656 ;
    END
  END desc_data[32]
  PIN desc_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.28 0.084 59.304 ;
    END
  END desc_data[33]
  PIN desc_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.376 0.084 59.4 ;
    END
  END desc_data[34]
  PIN desc_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.472 0.084 59.496 ;
    END
  END desc_data[35]
  PIN desc_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.768 0.084 54.792 ;
    END
  END desc_data[36]
  PIN desc_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.536 0.084 55.56 ;
    END
  END desc_data[37]
  PIN desc_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.664 0.084 59.688 ;
    END
  END desc_data[38]
  PIN desc_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.76 0.084 59.784 ;
    END
  END desc_data[39]
  PIN desc_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.264 0.084 57.288 ;
    END
  END desc_data[3]
  PIN desc_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.856 0.084 59.88 ;
    END
  END desc_data[40]
  PIN desc_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.44 0.084 55.464 ;
    END
  END desc_data[41]
  PIN desc_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.384 0.084 54.408 ;
    END
  END desc_data[42]
  PIN desc_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.168 0.084 57.192 ;
    END
  END desc_data[43]
  PIN desc_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.144 0.084 60.168 ;
    END
  END desc_data[44]
  PIN desc_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.24 0.084 60.264 ;
    END
  END desc_data[45]
  PIN desc_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.336 0.084 60.36 ;
    END
  END desc_data[46]
  PIN desc_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.072 0.084 57.096 ;
    END
  END desc_data[47]
  PIN desc_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.344 0.084 55.368 ;
    END
  END desc_data[48]
  PIN desc_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.432 0.084 60.456 ;
    END
  END desc_data[49]
  PIN desc_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.672 0.084 54.696 ;
    END
  END desc_data[4]
  PIN desc_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.976 0.084 57 ;
    END
  END desc_data[50]
  PIN desc_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.624 0.084 60.648 ;
    END
  END desc_data[51]
  PIN desc_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.952 0.084 59.976 ;
    END
  END desc_data[52]
  PIN desc_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.72 0.084 60.744 ;
    END
  END desc_data[53]
  PIN desc_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.88 0.084 56.904 ;
    END
  END desc_data[54]
  PIN desc_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.568 0.084 59.592 ;
    END
  END desc_data[55]
  PIN desc_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.816 0.084 60.84 ;
    END
  END desc_data[56]
  PIN desc_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.248 0.084 55.272 ;
    END
  END desc_data[57]
  PIN desc_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.784 0.084 56.808 ;
    END
  END desc_data[58]
  PIN desc_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.896 0.084 58.92 ;
    END
  END desc_data[59]
  PIN desc_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.912 0.084 60.936 ;
    END
  END desc_data[5]
  PIN desc_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.688 0.084 56.712 ;
    END
  END desc_data[60]
  PIN desc_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.592 0.084 56.616 ;
    END
  END desc_data[61]
  PIN desc_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.648 0.084 57.672 ;
    END
  END desc_data[62]
  PIN desc_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.128 0.084 58.152 ;
    END
  END desc_data[63]
  PIN desc_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.008 0.084 61.032 ;
    END
  END desc_data[6]
  PIN desc_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.208 0.084 56.232 ;
    END
  END desc_data[7]
  PIN desc_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.152 0.084 55.176 ;
    END
  END desc_data[8]
  PIN desc_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.104 0.084 61.128 ;
    END
  END desc_data[9]
  PIN desc_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.576 0.084 54.6 ;
    END
  END desc_ready
  PIN desc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.496 0.084 56.52 ;
    END
  END desc_valid
  PIN grant_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 54.768 173.556 54.792 ;
    END
  END grant_data[0]
  PIN grant_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 57.936 173.556 57.96 ;
    END
  END grant_data[10]
  PIN grant_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 57.84 173.556 57.864 ;
    END
  END grant_data[11]
  PIN grant_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 57.744 173.556 57.768 ;
    END
  END grant_data[12]
  PIN grant_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 60.912 173.556 60.936 ;
    END
  END grant_data[13]
  PIN grant_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 58.032 173.556 58.056 ;
    END
  END grant_data[14]
  PIN grant_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 57.552 173.556 57.576 ;
    END
  END grant_data[15]
  PIN grant_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 57.456 173.556 57.48 ;
    END
  END grant_data[16]
  PIN grant_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 57.36 173.556 57.384 ;
    END
  END grant_data[17]
  PIN grant_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 59.664 173.556 59.688 ;
    END
  END grant_data[18]
  PIN grant_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 58.224 173.556 58.248 ;
    END
  END grant_data[19]
  PIN grant_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 59.952 173.556 59.976 ;
    END
  END grant_data[1]
  PIN grant_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 60.432 173.556 60.456 ;
    END
  END grant_data[20]
  PIN grant_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 58.416 173.556 58.44 ;
    END
  END grant_data[21]
  PIN grant_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 59.76 173.556 59.784 ;
    END
  END grant_data[22]
  PIN grant_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 56.88 173.556 56.904 ;
    END
  END grant_data[23]
  PIN grant_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 56.784 173.556 56.808 ;
    END
  END grant_data[24]
  PIN grant_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 58.32 173.556 58.344 ;
    END
  END grant_data[25]
  PIN grant_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 60.528 173.556 60.552 ;
    END
  END grant_data[26]
  PIN grant_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 59.856 173.556 59.88 ;
    END
  END grant_data[27]
  PIN grant_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 60.816 173.556 60.84 ;
    END
  END grant_data[28]
  PIN grant_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 58.896 173.556 58.92 ;
    END
  END grant_data[29]
  PIN grant_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 56.4 173.556 56.424 ;
    END
  END grant_data[2]
  PIN grant_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 56.304 173.556 56.328 ;
    END
  END grant_data[30]
  PIN grant_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 61.008 173.556 61.032 ;
    END
  END grant_data[31]
  PIN grant_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 58.512 173.556 58.536 ;
    END
  END grant_data[32]
  PIN grant_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 56.112 173.556 56.136 ;
    END
  END grant_data[33]
  PIN grant_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 58.128 173.556 58.152 ;
    END
  END grant_data[34]
  PIN grant_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 57.072 173.556 57.096 ;
    END
  END grant_data[35]
  PIN grant_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 58.608 173.556 58.632 ;
    END
  END grant_data[36]
  PIN grant_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 55.824 173.556 55.848 ;
    END
  END grant_data[37]
  PIN grant_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 57.168 173.556 57.192 ;
    END
  END grant_data[38]
  PIN grant_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 60.048 173.556 60.072 ;
    END
  END grant_data[39]
  PIN grant_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 58.704 173.556 58.728 ;
    END
  END grant_data[3]
  PIN grant_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 56.208 173.556 56.232 ;
    END
  END grant_data[40]
  PIN grant_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 55.632 173.556 55.656 ;
    END
  END grant_data[41]
  PIN grant_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 56.592 173.556 56.616 ;
    END
  END grant_data[42]
  PIN grant_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 58.8 173.556 58.824 ;
    END
  END grant_data[43]
  PIN grant_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 55.536 173.556 55.56 ;
    END
  END grant_data[44]
  PIN grant_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 56.976 173.556 57 ;
    END
  END grant_data[45]
  PIN grant_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 55.44 173.556 55.464 ;
    END
  END grant_data[46]
  PIN grant_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 60.624 173.556 60.648 ;
    END
  END grant_data[47]
  PIN grant_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 60.144 173.556 60.168 ;
    END
  END grant_data[48]
  PIN grant_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 57.648 173.556 57.672 ;
    END
  END grant_data[49]
  PIN grant_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 55.344 173.556 55.368 ;
    END
  END grant_data[4]
  PIN grant_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 58.992 173.556 59.016 ;
    END
  END grant_data[50]
  PIN grant_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 55.248 173.556 55.272 ;
    END
  END grant_data[51]
  PIN grant_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 56.016 173.556 56.04 ;
    END
  END grant_data[52]
  PIN grant_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 59.088 173.556 59.112 ;
    END
  END grant_data[53]
  PIN grant_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 59.184 173.556 59.208 ;
    END
  END grant_data[54]
  PIN grant_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 55.152 173.556 55.176 ;
    END
  END grant_data[55]
  PIN grant_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 54.96 173.556 54.984 ;
    END
  END grant_data[56]
  PIN grant_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 55.92 173.556 55.944 ;
    END
  END grant_data[57]
  PIN grant_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 59.568 173.556 59.592 ;
    END
  END grant_data[58]
  PIN grant_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 60.24 173.556 60.264 ;
    END
  END grant_data[59]
  PIN grant_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 55.728 173.556 55.752 ;
    END
  END grant_data[5]
  PIN grant_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 59.472 173.556 59.496 ;
    END
  END grant_data[60]
  PIN grant_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 59.28 173.556 59.304 ;
    END
  END grant_data[61]
  PIN grant_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 57.264 173.556 57.288 ;
    END
  END grant_data[62]
  PIN grant_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 54.864 173.556 54.888 ;
    END
  END grant_data[63]
  PIN grant_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 55.056 173.556 55.08 ;
    END
  END grant_data[6]
  PIN grant_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 59.376 173.556 59.4 ;
    END
  END grant_data[7]
  PIN grant_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 56.496 173.556 56.52 ;
    END
  END grant_data[8]
  PIN grant_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 60.72 173.556 60.744 ;
    END
  END grant_data[9]
  PIN grant_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 56.688 173.556 56.712 ;
    END
  END grant_ready
  PIN grant_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  173.472 60.336 173.556 60.36 ;
    END
  END grant_valid
  PIN queue_depth[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.2 0.084 61.224 ;
    END
  END queue_depth[0]
  PIN queue_depth[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.296 0.084 61.32 ;
    END
  END queue_depth[10]
  PIN queue_depth[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.016 0.084 56.04 ;
    END
  END queue_depth[11]
  PIN queue_depth[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.4 0.084 56.424 ;
    END
  END queue_depth[12]
  PIN queue_depth[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.392 0.084 61.416 ;
    END
  END queue_depth[13]
  PIN queue_depth[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.488 0.084 61.512 ;
    END
  END queue_depth[14]
  PIN queue_depth[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.36 0.084 57.384 ;
    END
  END queue_depth[15]
  PIN queue_depth[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.304 0.084 56.328 ;
    END
  END queue_depth[16]
  PIN queue_depth[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.056 0.084 55.08 ;
    END
  END queue_depth[17]
  PIN queue_depth[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.088 0.084 59.112 ;
    END
  END queue_depth[18]
  PIN queue_depth[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.048 0.084 60.072 ;
    END
  END queue_depth[19]
  PIN queue_depth[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.96 0.084 54.984 ;
    END
  END queue_depth[1]
  PIN queue_depth[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.192 0.084 54.216 ;
    END
  END queue_depth[2]
  PIN queue_depth[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.528 0.084 60.552 ;
    END
  END queue_depth[3]
  PIN queue_depth[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.456 0.084 57.48 ;
    END
  END queue_depth[4]
  PIN queue_depth[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.112 0.084 56.136 ;
    END
  END queue_depth[5]
  PIN queue_depth[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.584 0.084 61.608 ;
    END
  END queue_depth[6]
  PIN queue_depth[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.68 0.084 61.704 ;
    END
  END queue_depth[7]
  PIN queue_depth[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.288 0.084 54.312 ;
    END
  END queue_depth[8]
  PIN queue_depth[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.48 0.084 54.504 ;
    END
  END queue_depth[9]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.848 115.746 88.872 115.83 ;
    END
  END rst_n
  PIN scan_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.752 0 88.776 0.084 ;
    END
  END scan_enable
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.808 0 41.832 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.904 0 41.928 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42 0 42.024 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.096 0 42.12 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.192 0 42.216 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.288 0 42.312 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.384 0 42.408 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.48 0 42.504 0.084 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.512 0 82.536 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.8 0 82.824 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.72 0 84.744 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.848 0 88.872 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.312 0 87.336 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.296 0 85.32 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.992 0 83.016 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.192 0 90.216 0.084 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.416 0 82.44 0.084 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  170.24 115.79 170.72 115.83 ;
        RECT  170.24 0 170.72 0.04 ;
        RECT  170.24 0 170.72 115.83 ;
        RECT  164.84 115.79 165.32 115.83 ;
        RECT  164.84 0 165.32 0.04 ;
        RECT  164.84 0 165.32 115.83 ;
        RECT  159.44 115.79 159.92 115.83 ;
        RECT  159.44 0 159.92 0.04 ;
        RECT  159.44 0 159.92 115.83 ;
        RECT  154.04 115.79 154.52 115.83 ;
        RECT  154.04 0 154.52 0.04 ;
        RECT  154.04 0 154.52 115.83 ;
        RECT  148.64 115.79 149.12 115.83 ;
        RECT  148.64 0 149.12 0.04 ;
        RECT  148.64 0 149.12 115.83 ;
        RECT  143.24 115.79 143.72 115.83 ;
        RECT  143.24 0 143.72 0.04 ;
        RECT  143.24 0 143.72 115.83 ;
        RECT  137.84 115.79 138.32 115.83 ;
        RECT  137.84 0 138.32 0.04 ;
        RECT  137.84 0 138.32 115.83 ;
        RECT  132.44 115.79 132.92 115.83 ;
        RECT  132.44 0 132.92 0.04 ;
        RECT  132.44 0 132.92 115.83 ;
        RECT  127.04 115.79 127.52 115.83 ;
        RECT  127.04 0 127.52 0.04 ;
        RECT  127.04 0 127.52 115.83 ;
        RECT  121.64 115.79 122.12 115.83 ;
        RECT  121.64 0 122.12 0.04 ;
        RECT  121.64 0 122.12 115.83 ;
        RECT  116.24 115.79 116.72 115.83 ;
        RECT  116.24 0 116.72 0.04 ;
        RECT  116.24 0 116.72 115.83 ;
        RECT  110.84 115.79 111.32 115.83 ;
        RECT  110.84 0 111.32 0.04 ;
        RECT  110.84 0 111.32 115.83 ;
        RECT  105.44 115.79 105.92 115.83 ;
        RECT  105.44 0 105.92 0.04 ;
        RECT  105.44 0 105.92 115.83 ;
        RECT  100.04 115.79 100.52 115.83 ;
        RECT  100.04 0 100.52 0.04 ;
        RECT  100.04 0 100.52 115.83 ;
        RECT  94.64 115.79 95.12 115.83 ;
        RECT  94.64 0 95.12 0.04 ;
        RECT  94.64 0 95.12 115.83 ;
        RECT  89.24 115.79 89.72 115.83 ;
        RECT  89.24 0 89.72 0.04 ;
        RECT  89.24 0 89.72 115.83 ;
        RECT  83.84 115.79 84.32 115.83 ;
        RECT  83.84 0 84.32 0.04 ;
        RECT  83.84 0 84.32 115.83 ;
        RECT  78.44 115.79 78.92 115.83 ;
        RECT  78.44 0 78.92 0.04 ;
        RECT  78.44 0 78.92 115.83 ;
        RECT  73.04 115.79 73.52 115.83 ;
        RECT  73.04 0 73.52 0.04 ;
        RECT  73.04 0 73.52 115.83 ;
        RECT  67.64 115.79 68.12 115.83 ;
        RECT  67.64 0 68.12 0.04 ;
        RECT  67.64 0 68.12 115.83 ;
        RECT  62.24 115.79 62.72 115.83 ;
        RECT  62.24 0 62.72 0.04 ;
        RECT  62.24 0 62.72 115.83 ;
        RECT  56.84 115.79 57.32 115.83 ;
        RECT  56.84 0 57.32 0.04 ;
        RECT  56.84 0 57.32 115.83 ;
        RECT  51.44 115.79 51.92 115.83 ;
        RECT  51.44 0 51.92 0.04 ;
        RECT  51.44 0 51.92 115.83 ;
        RECT  46.04 115.79 46.52 115.83 ;
        RECT  46.04 0 46.52 0.04 ;
        RECT  46.04 0 46.52 115.83 ;
        RECT  40.64 115.79 41.12 115.83 ;
        RECT  40.64 0 41.12 0.04 ;
        RECT  40.64 0 41.12 115.83 ;
        RECT  35.24 115.79 35.72 115.83 ;
        RECT  35.24 0 35.72 0.04 ;
        RECT  35.24 0 35.72 115.83 ;
        RECT  29.84 115.79 30.32 115.83 ;
        RECT  29.84 0 30.32 0.04 ;
        RECT  29.84 0 30.32 115.83 ;
        RECT  24.44 115.79 24.92 115.83 ;
        RECT  24.44 0 24.92 0.04 ;
        RECT  24.44 0 24.92 115.83 ;
        RECT  19.04 115.79 19.52 115.83 ;
        RECT  19.04 0 19.52 0.04 ;
        RECT  19.04 0 19.52 115.83 ;
        RECT  13.64 115.79 14.12 115.83 ;
        RECT  13.64 0 14.12 0.04 ;
        RECT  13.64 0 14.12 115.83 ;
        RECT  8.24 115.79 8.72 115.83 ;
        RECT  8.24 0 8.72 0.04 ;
        RECT  8.24 0 8.72 115.83 ;
        RECT  2.84 115.79 3.32 115.83 ;
        RECT  2.84 0 3.32 0.04 ;
        RECT  2.84 0 3.32 115.83 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  171.12 115.79 171.6 115.83 ;
        RECT  171.12 0 171.6 0.04 ;
        RECT  171.12 0 171.6 115.83 ;
        RECT  165.72 115.79 166.2 115.83 ;
        RECT  165.72 0 166.2 0.04 ;
        RECT  165.72 0 166.2 115.83 ;
        RECT  160.32 115.79 160.8 115.83 ;
        RECT  160.32 0 160.8 0.04 ;
        RECT  160.32 0 160.8 115.83 ;
        RECT  154.92 115.79 155.4 115.83 ;
        RECT  154.92 0 155.4 0.04 ;
        RECT  154.92 0 155.4 115.83 ;
        RECT  149.52 115.79 150 115.83 ;
        RECT  149.52 0 150 0.04 ;
        RECT  149.52 0 150 115.83 ;
        RECT  144.12 115.79 144.6 115.83 ;
        RECT  144.12 0 144.6 0.04 ;
        RECT  144.12 0 144.6 115.83 ;
        RECT  138.72 115.79 139.2 115.83 ;
        RECT  138.72 0 139.2 0.04 ;
        RECT  138.72 0 139.2 115.83 ;
        RECT  133.32 115.79 133.8 115.83 ;
        RECT  133.32 0 133.8 0.04 ;
        RECT  133.32 0 133.8 115.83 ;
        RECT  127.92 115.79 128.4 115.83 ;
        RECT  127.92 0 128.4 0.04 ;
        RECT  127.92 0 128.4 115.83 ;
        RECT  122.52 115.79 123 115.83 ;
        RECT  122.52 0 123 0.04 ;
        RECT  122.52 0 123 115.83 ;
        RECT  117.12 115.79 117.6 115.83 ;
        RECT  117.12 0 117.6 0.04 ;
        RECT  117.12 0 117.6 115.83 ;
        RECT  111.72 115.79 112.2 115.83 ;
        RECT  111.72 0 112.2 0.04 ;
        RECT  111.72 0 112.2 115.83 ;
        RECT  106.32 115.79 106.8 115.83 ;
        RECT  106.32 0 106.8 0.04 ;
        RECT  106.32 0 106.8 115.83 ;
        RECT  100.92 115.79 101.4 115.83 ;
        RECT  100.92 0 101.4 0.04 ;
        RECT  100.92 0 101.4 115.83 ;
        RECT  95.52 115.79 96 115.83 ;
        RECT  95.52 0 96 0.04 ;
        RECT  95.52 0 96 115.83 ;
        RECT  90.12 115.79 90.6 115.83 ;
        RECT  90.12 0 90.6 0.04 ;
        RECT  90.12 0 90.6 115.83 ;
        RECT  84.72 115.79 85.2 115.83 ;
        RECT  84.72 0 85.2 0.04 ;
        RECT  84.72 0 85.2 115.83 ;
        RECT  79.32 115.79 79.8 115.83 ;
        RECT  79.32 0 79.8 0.04 ;
        RECT  79.32 0 79.8 115.83 ;
        RECT  73.92 115.79 74.4 115.83 ;
        RECT  73.92 0 74.4 0.04 ;
        RECT  73.92 0 74.4 115.83 ;
        RECT  68.52 115.79 69 115.83 ;
        RECT  68.52 0 69 0.04 ;
        RECT  68.52 0 69 115.83 ;
        RECT  63.12 115.79 63.6 115.83 ;
        RECT  63.12 0 63.6 0.04 ;
        RECT  63.12 0 63.6 115.83 ;
        RECT  57.72 115.79 58.2 115.83 ;
        RECT  57.72 0 58.2 0.04 ;
        RECT  57.72 0 58.2 115.83 ;
        RECT  52.32 115.79 52.8 115.83 ;
        RECT  52.32 0 52.8 0.04 ;
        RECT  52.32 0 52.8 115.83 ;
        RECT  46.92 115.79 47.4 115.83 ;
        RECT  46.92 0 47.4 0.04 ;
        RECT  46.92 0 47.4 115.83 ;
        RECT  41.52 115.79 42 115.83 ;
        RECT  41.52 0 42 0.04 ;
        RECT  41.52 0 42 115.83 ;
        RECT  36.12 115.79 36.6 115.83 ;
        RECT  36.12 0 36.6 0.04 ;
        RECT  36.12 0 36.6 115.83 ;
        RECT  30.72 115.79 31.2 115.83 ;
        RECT  30.72 0 31.2 0.04 ;
        RECT  30.72 0 31.2 115.83 ;
        RECT  25.32 115.79 25.8 115.83 ;
        RECT  25.32 0 25.8 0.04 ;
        RECT  25.32 0 25.8 115.83 ;
        RECT  19.92 115.79 20.4 115.83 ;
        RECT  19.92 0 20.4 0.04 ;
        RECT  19.92 0 20.4 115.83 ;
        RECT  14.52 115.79 15 115.83 ;
        RECT  14.52 0 15 0.04 ;
        RECT  14.52 0 15 115.83 ;
        RECT  9.12 115.79 9.6 115.83 ;
        RECT  9.12 0 9.6 0.04 ;
        RECT  9.12 0 9.6 115.83 ;
        RECT  3.72 115.79 4.2 115.83 ;
        RECT  3.72 0 4.2 0.04 ;
        RECT  3.72 0 4.2 115.83 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 173.556 115.83 ;
    LAYER LVTP ;
     RECT  0 0 173.556 115.83 ;
    LAYER RVTN ;
     RECT  0 0 173.556 115.83 ;
    LAYER RVTP ;
     RECT  0 0 173.556 115.83 ;
    LAYER SLVTN ;
     RECT  0 0 173.556 115.83 ;
    LAYER SLVTP ;
     RECT  0 0 173.556 115.83 ;
    LAYER M1 ;
     RECT  0 0 173.556 115.83 ;
    LAYER M2 ;
     RECT  0 0 173.556 115.83 ;
    LAYER M3 ;
     RECT  0 0 173.556 115.83 ;
    LAYER M4 ;
     RECT  0 0 173.556 115.83 ;
    LAYER M5 ;
     RECT  0 0 173.556 115.83 ;
    LAYER M6 ;
     RECT  0 0 173.556 115.83 ;
    LAYER M7 ;
     RECT  0 0 173.556 115.83 ;
    LAYER M8 ;
     RECT  0 0 173.556 115.83 ;
    LAYER M9 ;
     RECT  0 0 173.556 115.83 ;
  END
END credit_pacer
END LIBRARY
