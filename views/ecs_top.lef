# LEF abstract of ecs_top
# Written by flow/views.tcl in OpenROAD 26Q2
# Design commit 9839e83f9e2d
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ecs_top
  FOREIGN ecs_top 0 0 ;
  CLASS BLOCK ;
  SIZE 183.978 BY 220.59 ;
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.64 0 74.664 0.084 ;
    END
  END apb_paddr[0]
  PIN apb_paddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.6 0 75.624 0.084 ;
    END
  END apb_paddr[10]
  PIN apb_paddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.696 0 75.72 0.084 ;
    END
  END apb_paddr[11]
  PIN apb_paddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.736 0 74.76 0.084 ;
    END
  END apb_paddr[1]
  PIN apb_paddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.832 0 74.856 0.084 ;
    END
  END apb_paddr[2]
  PIN apb_paddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.928 0 74.952 0.084 ;
    END
  END apb_paddr[3]
  PIN apb_paddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.024 0 75.048 0.084 ;
    END
  END apb_paddr[4]
  PIN apb_paddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.12 0 75.144 0.084 ;
    END
  END apb_paddr[5]
  PIN apb_paddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.216 0 75.24 0.084 ;
    END
  END apb_paddr[6]
  PIN apb_paddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.312 0 75.336 0.084 ;
    END
  END apb_paddr[7]
  PIN apb_paddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.408 0 75.432 0.084 ;
    END
  END apb_paddr[8]
  PIN apb_paddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.504 0 75.528 0.084 ;
    END
  END apb_paddr[9]
  PIN apb_penable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.792 0 75.816 0.084 ;
    END
  END apb_penable
  PIN apb_prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.888 0 75.912 0.084 ;
    END
  END apb_prdata[0]
  PIN apb_prdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.848 0 76.872 0.084 ;
    END
  END apb_prdata[10]
  PIN apb_prdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.944 0 76.968 0.084 ;
    END
  END apb_prdata[11]
  PIN apb_prdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.04 0 77.064 0.084 ;
    END
  END apb_prdata[12]
  PIN apb_prdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.136 0 77.16 0.084 ;
    END
  END apb_prdata[13]
  PIN apb_prdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.232 0 77.256 0.084 ;
    END
  END apb_prdata[14]
  PIN apb_prdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.328 0 77.352 0.084 ;
    END
  END apb_prdata[15]
  PIN apb_prdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.424 0 77.448 0.084 ;
    END
  END apb_prdata[16]
  PIN apb_prdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.52 0 77.544 0.084 ;
    END
  END apb_prdata[17]
  PIN apb_prdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.616 0 77.64 0.084 ;
    END
  END apb_prdata[18]
  PIN apb_prdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.712 0 77.736 0.084 ;
    END
  END apb_prdata[19]
  PIN apb_prdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.984 0 76.008 0.084 ;
    END
  END apb_prdata[1]
  PIN apb_prdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.808 0 77.832 0.084 ;
    END
  END apb_prdata[20]
  PIN apb_prdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.904 0 77.928 0.084 ;
    END
  END apb_prdata[21]
  PIN apb_prdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78 0 78.024 0.084 ;
    END
  END apb_prdata[22]
  PIN apb_prdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.096 0 78.12 0.084 ;
    END
  END apb_prdata[23]
  PIN apb_prdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.192 0 78.216 0.084 ;
    END
  END apb_prdata[24]
  PIN apb_prdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.288 0 78.312 0.084 ;
    END
  END apb_prdata[25]
  PIN apb_prdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.384 0 78.408 0.084 ;
    END
  END apb_prdata[26]
  PIN apb_prdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.48 0 78.504 0.084 ;
    END
  END apb_prdata[27]
  PIN apb_prdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.576 0 78.6 0.084 ;
    END
  END apb_prdata[28]
  PIN apb_prdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.672 0 78.696 0.084 ;
    END
  END apb_prdata[29]
  PIN apb_prdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.08 0 76.104 0.084 ;
    END
  END apb_prdata[2]
  PIN apb_prdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.768 0 78.792 0.084 ;
    END
  END apb_prdata[30]
  PIN apb_prdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.864 0 78.888 0.084 ;
    END
  END apb_prdata[31]
  PIN apb_prdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.176 0 76.2 0.084 ;
    END
  END apb_prdata[3]
  PIN apb_prdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.272 0 76.296 0.084 ;
    END
  END apb_prdata[4]
  PIN apb_prdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.368 0 76.392 0.084 ;
    END
  END apb_prdata[5]
  PIN apb_prdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.464 0 76.488 0.084 ;
    END
  END apb_prdata[6]
  PIN apb_prdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.56 0 76.584 0.084 ;
    END
  END apb_prdata[7]
  PIN apb_prdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.656 0 76.68 0.084 ;
    END
  END apb_prdata[8]
  PIN apb_prdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.752 0 76.776 0.084 ;
    END
  END apb_prdata[9]
  PIN apb_pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.96 0 78.984 0.084 ;
    END
  END apb_pready
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.056 0 79.08 0.084 ;
    END
  END apb_psel
  PIN apb_pslverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.152 0 79.176 0.084 ;
    END
  END apb_pslverr
  PIN apb_pwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.248 0 79.272 0.084 ;
    END
  END apb_pwdata[0]
  PIN apb_pwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.208 0 80.232 0.084 ;
    END
  END apb_pwdata[10]
  PIN apb_pwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.304 0 80.328 0.084 ;
    END
  END apb_pwdata[11]
  PIN apb_pwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.4 0 80.424 0.084 ;
    END
  END apb_pwdata[12]
  PIN apb_pwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.496 0 80.52 0.084 ;
    END
  END apb_pwdata[13]
  PIN apb_pwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.592 0 80.616 0.084 ;
    END
  END apb_pwdata[14]
  PIN apb_pwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.688 0 80.712 0.084 ;
    END
  END apb_pwdata[15]
  PIN apb_pwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.784 0 80.808 0.084 ;
    END
  END apb_pwdata[16]
  PIN apb_pwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.88 0 80.904 0.084 ;
    END
  END apb_pwdata[17]
  PIN apb_pwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.976 0 81 0.084 ;
    END
  END apb_pwdata[18]
  PIN apb_pwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.072 0 81.096 0.084 ;
    END
  END apb_pwdata[19]
  PIN apb_pwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.344 0 79.368 0.084 ;
    END
  END apb_pwdata[1]
  PIN apb_pwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.168 0 81.192 0.084 ;
    END
  END apb_pwdata[20]
  PIN apb_pwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.264 0 81.288 0.084 ;
    END
  END apb_pwdata[21]
  PIN apb_pwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.36 0 81.384 0.084 ;
    END
  END apb_pwdata[22]
  PIN apb_pwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.456 0 81.48 0.084 ;
    END
  END apb_pwdata[23]
  PIN apb_pwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.552 0 81.576 0.084 ;
    END
  END apb_pwdata[24]
  PIN apb_pwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.648 0 81.672 0.084 ;
    END
  END apb_pwdata[25]
  PIN apb_pwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.744 0 81.768 0.084 ;
    END
  END apb_pwdata[26]
  PIN apb_pwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.84 0 81.864 0.084 ;
    END
  END apb_pwdata[27]
  PIN apb_pwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.936 0 81.96 0.084 ;
    END
  END apb_pwdata[28]
  PIN apb_pwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.032 0 82.056 0.084 ;
    END
  END apb_pwdata[29]
  PIN apb_pwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.44 0 79.464 0.084 ;
    END
  END apb_pwdata[2]
  PIN apb_pwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.128 0 82.152 0.084 ;
    END
  END apb_pwdata[30]
  PIN apb_pwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.224 0 82.248 0.084 ;
    END
  END apb_pwdata[31]
  PIN apb_pwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.536 0 79.56 0.084 ;
    END
  END apb_pwdata[3]
  PIN apb_pwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.632 0 79.656 0.084 ;
    END
  END apb_pwdata[4]
  PIN apb_pwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.728 0 79.752 0.084 ;
    END
  END apb_pwdata[5]
  PIN apb_pwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.824 0 79.848 0.084 ;
    END
  END apb_pwdata[6]
  PIN apb_pwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.92 0 79.944 0.084 ;
    END
  END apb_pwdata[7]
  PIN apb_pwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.016 0 80.04 0.084 ;
    END
  END apb_pwdata[8]
  PIN apb_pwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.112 0 80.136 0.084 ;
    END
  END apb_pwdata[9]
  PIN apb_pwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.32 0 82.344 0.084 ;
    END
  END apb_pwrite
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.92 0 91.944 0.084 ;
    END
  END clk
  PIN cr_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.976 220.506 93 220.59 ;
    END
  END cr_data[0]
  PIN cr_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.936 220.506 93.96 220.59 ;
    END
  END cr_data[10]
  PIN cr_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.032 220.506 94.056 220.59 ;
    END
  END cr_data[11]
  PIN cr_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.128 220.506 94.152 220.59 ;
    END
  END cr_data[12]
  PIN cr_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.224 220.506 94.248 220.59 ;
    END
  END cr_data[13]
  PIN cr_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.32 220.506 94.344 220.59 ;
    END
  END cr_data[14]
  PIN cr_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.416 220.506 94.44 220.59 ;
    END
  END cr_data[15]
  PIN cr_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.512 220.506 94.536 220.59 ;
    END
  END cr_data[16]
  PIN cr_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.608 220.506 94.632 220.59 ;
    END
  END cr_data[17]
  PIN cr_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.704 220.506 94.728 220.59 ;
    END
  END cr_data[18]
  PIN cr_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.8 220.506 94.824 220.59 ;
    END
  END cr_data[19]
  PIN cr_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.072 220.506 93.096 220.59 ;
    END
  END cr_data[1]
  PIN cr_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.896 220.506 94.92 220.59 ;
    END
  END cr_data[20]
  PIN cr_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.992 220.506 95.016 220.59 ;
    END
  END cr_data[21]
  PIN cr_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.088 220.506 95.112 220.59 ;
    END
  END cr_data[22]
  PIN cr_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.184 220.506 95.208 220.59 ;
    END
  END cr_data[23]
  PIN cr_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.28 220.506 95.304 220.59 ;
    END
  END cr_data[24]
  PIN cr_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.376 220.506 95.4 220.59 ;
    END
  END cr_data[25]
  PIN cr_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.472 220.506 95.496 220.59 ;
    END
  END cr_data[26]
  PIN cr_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.568 220.506 95.592 220.59 ;
    END
  END cr_data[27]
  PIN cr_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.664 220.506 95.688 220.59 ;
    END
  END cr_data[28]
  PIN cr_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.76 220.506 95.784 220.59 ;
    END
  END cr_data[29]
  PIN cr_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.168 220.506 93.192 220.59 ;
    END
  END cr_data[2]
  PIN cr_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.856 220.506 95.88 220.59 ;
    END
  END cr_data[30]
  PIN cr_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.952 220.506 95.976 220.59 ;
    END
  END cr_data[31]
  PIN cr_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.264 220.506 93.288 220.59 ;
    END
  END cr_data[3]
  PIN cr_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.36 220.506 93.384 220.59 ;
    END
  END cr_data[4]
  PIN cr_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.456 220.506 93.48 220.59 ;
    END
  END cr_data[5]
  PIN cr_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.552 220.506 93.576 220.59 ;
    END
  END cr_data[6]
  PIN cr_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.648 220.506 93.672 220.59 ;
    END
  END cr_data[7]
  PIN cr_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.744 220.506 93.768 220.59 ;
    END
  END cr_data[8]
  PIN cr_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.84 220.506 93.864 220.59 ;
    END
  END cr_data[9]
  PIN cr_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.048 220.506 96.072 220.59 ;
    END
  END cr_ready
  PIN cr_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.144 220.506 96.168 220.59 ;
    END
  END cr_valid
  PIN fc_xoff[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 120.432 183.978 120.456 ;
    END
  END fc_xoff[0]
  PIN fc_xoff[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 121.392 183.978 121.416 ;
    END
  END fc_xoff[10]
  PIN fc_xoff[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 121.488 183.978 121.512 ;
    END
  END fc_xoff[11]
  PIN fc_xoff[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 121.584 183.978 121.608 ;
    END
  END fc_xoff[12]
  PIN fc_xoff[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 121.68 183.978 121.704 ;
    END
  END fc_xoff[13]
  PIN fc_xoff[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 121.776 183.978 121.8 ;
    END
  END fc_xoff[14]
  PIN fc_xoff[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 121.872 183.978 121.896 ;
    END
  END fc_xoff[15]
  PIN fc_xoff[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 121.968 183.978 121.992 ;
    END
  END fc_xoff[16]
  PIN fc_xoff[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 122.064 183.978 122.088 ;
    END
  END fc_xoff[17]
  PIN fc_xoff[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 122.16 183.978 122.184 ;
    END
  END fc_xoff[18]
  PIN fc_xoff[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 122.256 183.978 122.28 ;
    END
  END fc_xoff[19]
  PIN fc_xoff[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 120.528 183.978 120.552 ;
    END
  END fc_xoff[1]
  PIN fc_xoff[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 122.352 183.978 122.376 ;
    END
  END fc_xoff[20]
  PIN fc_xoff[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 122.448 183.978 122.472 ;
    END
  END fc_xoff[21]
  PIN fc_xoff[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 122.544 183.978 122.568 ;
    END
  END fc_xoff[22]
  PIN fc_xoff[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 122.64 183.978 122.664 ;
    END
  END fc_xoff[23]
  PIN fc_xoff[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 122.736 183.978 122.76 ;
    END
  END fc_xoff[24]
  PIN fc_xoff[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 122.832 183.978 122.856 ;
    END
  END fc_xoff[25]
  PIN fc_xoff[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 122.928 183.978 122.952 ;
    END
  END fc_xoff[26]
  PIN fc_xoff[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 123.024 183.978 123.048 ;
    END
  END fc_xoff[27]
  PIN fc_xoff[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 123.12 183.978 123.144 ;
    END
  END fc_xoff[28]
  PIN fc_xoff[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 123.216 183.978 123.24 ;
    END
  END fc_xoff[29]
  PIN fc_xoff[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 120.624 183.978 120.648 ;
    END
  END fc_xoff[2]
  PIN fc_xoff[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 123.312 183.978 123.336 ;
    END
  END fc_xoff[30]
  PIN fc_xoff[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 123.408 183.978 123.432 ;
    END
  END fc_xoff[31]
  PIN fc_xoff[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 123.504 183.978 123.528 ;
    END
  END fc_xoff[32]
  PIN fc_xoff[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 123.6 183.978 123.624 ;
    END
  END fc_xoff[33]
  PIN fc_xoff[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 123.696 183.978 123.72 ;
    END
  END fc_xoff[34]
  PIN fc_xoff[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 123.792 183.978 123.816 ;
    END
  END fc_xoff[35]
  PIN fc_xoff[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 123.888 183.978 123.912 ;
    END
  END fc_xoff[36]
  PIN fc_xoff[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 123.984 183.978 124.008 ;
    END
  END fc_xoff[37]
  PIN fc_xoff[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 124.08 183.978 124.104 ;
    END
  END fc_xoff[38]
  PIN fc_xoff[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 124.176 183.978 124.2 ;
    END
  END fc_xoff[39]
  PIN fc_xoff[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 120.72 183.978 120.744 ;
    END
  END fc_xoff[3]
  PIN fc_xoff[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 124.272 183.978 124.296 ;
    END
  END fc_xoff[40]
  PIN fc_xoff[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 124.368 183.978 124.392 ;
    END
  END fc_xoff[41]
  PIN fc_xoff[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 124.464 183.978 124.488 ;
    END
  END fc_xoff[42]
  PIN fc_xoff[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 124.56 183.978 124.584 ;
    END
  END fc_xoff[43]
  PIN fc_xoff[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 124.656 183.978 124.68 ;
    END
  END fc_xoff[44]
  PIN fc_xoff[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 124.752 183.978 124.776 ;
    END
  END fc_xoff[45]
  PIN fc_xoff[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 124.848 183.978 124.872 ;
    END
  END fc_xoff[46]
  PIN fc_xoff[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 124.944 183.978 124.968 ;
    END
  END fc_xoff[47]
  PIN fc_xoff[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 120.816 183.978 120.84 ;
    END
  END fc_xoff[4]
  PIN fc_xoff[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 120.912 183.978 120.936 ;
    END
  END fc_xoff[5]
  PIN fc_xoff[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 121.008 183.978 121.032 ;
    END
  END fc_xoff[6]
  PIN fc_xoff[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 121.104 183.978 121.128 ;
    END
  END fc_xoff[7]
  PIN fc_xoff[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 121.2 183.978 121.224 ;
    END
  END fc_xoff[8]
  PIN fc_xoff[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.894 121.296 183.978 121.32 ;
    END
  END fc_xoff[9]
  PIN fs_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.752 220.506 88.776 220.59 ;
    END
  END fs_data[0]
  PIN fs_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.712 220.506 89.736 220.59 ;
    END
  END fs_data[10]
  PIN fs_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.808 220.506 89.832 220.59 ;
    END
  END fs_data[11]
  PIN fs_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.904 220.506 89.928 220.59 ;
    END
  END fs_data[12]
  PIN fs_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90 220.506 90.024 220.59 ;
    END
  END fs_data[13]
  PIN fs_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.096 220.506 90.12 220.59 ;
    END
  END fs_data[14]
  PIN fs_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.192 220.506 90.216 220.59 ;
    END
  END fs_data[15]
  PIN fs_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.288 220.506 90.312 220.59 ;
    END
  END fs_data[16]
  PIN fs_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.384 220.506 90.408 220.59 ;
    END
  END fs_data[17]
  PIN fs_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.48 220.506 90.504 220.59 ;
    END
  END fs_data[18]
  PIN fs_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.576 220.506 90.6 220.59 ;
    END
  END fs_data[19]
  PIN fs_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.848 220.506 88.872 220.59 ;
    END
  END fs_data[1]
  PIN fs_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.672 220.506 90.696 220.59 ;
    END
  END fs_data[20]
  PIN fs_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.768 220.506 90.792 220.59 ;
    END
  END fs_data[21]
  PIN fs_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.864 220.506 90.888 220.59 ;
    END
  END fs_data[22]
  PIN fs_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.96 220.506 90.984 220.59 ;
    END
  END fs_data[23]
  PIN fs_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.056 220.506 91.08 220.59 ;
    END
  END fs_data[24]
  PIN fs_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.152 220.506 91.176 220.59 ;
    END
  END fs_data[25]
  PIN fs_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.248 220.506 91.272 220.59 ;
    END
  END fs_data[26]
  PIN fs_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.344 220.506 91.368 220.59 ;
    END
  END fs_data[27]
  PIN fs_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.44 220.506 91.464 220.59 ;
    END
  END fs_data[28]
  PIN fs_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.536 220.506 91.56 220.59 ;
    END
  END fs_data[29]
  PIN fs_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.944 220.506 88.968 220.59 ;
    END
  END fs_data[2]
  PIN fs_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.632 220.506 91.656 220.59 ;
    END
  END fs_data[30]
  PIN fs_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.728 220.506 91.752 220.59 ;
    END
  END fs_data[31]
  PIN fs_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.04 220.506 89.064 220.59 ;
    END
  END fs_data[3]
  PIN fs_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.136 220.506 89.16 220.59 ;
    END
  END fs_data[4]
  PIN fs_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.232 220.506 89.256 220.59 ;
    END
  END fs_data[5]
  PIN fs_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.328 220.506 89.352 220.59 ;
    END
  END fs_data[6]
  PIN fs_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.424 220.506 89.448 220.59 ;
    END
  END fs_data[7]
  PIN fs_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.52 220.506 89.544 220.59 ;
    END
  END fs_data[8]
  PIN fs_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.616 220.506 89.64 220.59 ;
    END
  END fs_data[9]
  PIN fs_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.824 220.506 91.848 220.59 ;
    END
  END fs_ready
  PIN fs_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.92 220.506 91.944 220.59 ;
    END
  END fs_valid
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.416 0 82.44 0.084 ;
    END
  END pclk
  PIN presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.512 0 82.536 0.084 ;
    END
  END presetn
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.016 0 92.04 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.032 0 118.056 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.128 0 118.152 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.224 0 118.248 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.32 0 118.344 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.416 0 118.44 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.512 0 118.536 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.608 0 118.632 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.704 0 118.728 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.8 0 118.824 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.896 0 118.92 0.084 ;
    END
  END scan_in[8]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.992 0 119.016 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.088 0 119.112 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.184 0 119.208 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.28 0 119.304 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.376 0 119.4 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.472 0 119.496 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.568 0 119.592 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.664 0 119.688 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.76 0 119.784 0.084 ;
    END
  END scan_out[8]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.856 0 119.88 0.084 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  180.736 2.151 181.28 218.528 ;
        RECT  172.736 2.151 173.28 218.528 ;
        RECT  164.736 2.151 165.28 218.528 ;
        RECT  156.736 2.151 157.28 218.528 ;
        RECT  148.736 2.151 149.28 218.528 ;
        RECT  140.736 2.151 141.28 218.528 ;
        RECT  132.736 2.151 133.28 218.528 ;
        RECT  124.736 2.151 125.28 218.528 ;
        RECT  116.736 2.151 117.28 218.528 ;
        RECT  108.736 2.151 109.28 218.528 ;
        RECT  100.736 2.151 101.28 218.528 ;
        RECT  92.736 2.151 93.28 218.528 ;
        RECT  84.736 2.151 85.28 218.528 ;
        RECT  76.736 2.151 77.28 218.528 ;
        RECT  68.736 2.151 69.28 218.528 ;
        RECT  60.736 2.151 61.28 218.528 ;
        RECT  52.736 2.151 53.28 218.528 ;
        RECT  44.736 2.151 45.28 218.528 ;
        RECT  36.736 2.151 37.28 218.528 ;
        RECT  28.736 2.151 29.28 218.528 ;
        RECT  20.736 2.151 21.28 218.528 ;
        RECT  12.736 2.151 13.28 218.528 ;
        RECT  4.736 2.151 5.28 218.528 ;
        RECT  179.968 2.151 180.512 218.528 ;
        RECT  171.968 2.151 172.512 218.528 ;
        RECT  163.968 2.151 164.512 218.528 ;
        RECT  155.968 2.151 156.512 218.528 ;
        RECT  147.968 2.151 148.512 218.528 ;
        RECT  139.968 2.151 140.512 218.528 ;
        RECT  131.968 2.151 132.512 218.528 ;
        RECT  123.968 2.151 124.512 218.528 ;
        RECT  115.968 2.151 116.512 218.528 ;
        RECT  107.968 2.151 108.512 218.528 ;
        RECT  99.968 2.151 100.512 218.528 ;
        RECT  91.968 2.151 92.512 218.528 ;
        RECT  83.968 2.151 84.512 218.528 ;
        RECT  75.968 2.151 76.512 218.528 ;
        RECT  67.968 2.151 68.512 218.528 ;
        RECT  59.968 2.151 60.512 218.528 ;
        RECT  51.968 2.151 52.512 218.528 ;
        RECT  43.968 2.151 44.512 218.528 ;
        RECT  35.968 2.151 36.512 218.528 ;
        RECT  27.968 2.151 28.512 218.528 ;
        RECT  19.968 2.151 20.512 218.528 ;
        RECT  11.968 2.151 12.512 218.528 ;
        RECT  3.968 2.151 4.512 218.528 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  176.704 2.151 177.248 218.439 ;
        RECT  168.704 2.151 169.248 218.439 ;
        RECT  160.704 2.151 161.248 218.439 ;
        RECT  152.704 2.151 153.248 218.439 ;
        RECT  144.704 2.151 145.248 218.439 ;
        RECT  136.704 2.151 137.248 218.439 ;
        RECT  128.704 2.151 129.248 218.439 ;
        RECT  120.704 2.151 121.248 218.439 ;
        RECT  112.704 2.151 113.248 218.439 ;
        RECT  104.704 2.151 105.248 218.439 ;
        RECT  96.704 2.151 97.248 218.439 ;
        RECT  88.704 2.151 89.248 218.439 ;
        RECT  80.704 2.151 81.248 218.439 ;
        RECT  72.704 2.151 73.248 218.439 ;
        RECT  64.704 2.151 65.248 218.439 ;
        RECT  56.704 2.151 57.248 218.439 ;
        RECT  48.704 2.151 49.248 218.439 ;
        RECT  40.704 2.151 41.248 218.439 ;
        RECT  32.704 2.151 33.248 218.439 ;
        RECT  24.704 2.151 25.248 218.439 ;
        RECT  16.704 2.151 17.248 218.439 ;
        RECT  8.704 2.151 9.248 218.439 ;
        RECT  175.936 2.151 176.48 218.439 ;
        RECT  167.936 2.151 168.48 218.439 ;
        RECT  159.936 2.151 160.48 218.439 ;
        RECT  151.936 2.151 152.48 218.439 ;
        RECT  143.936 2.151 144.48 218.439 ;
        RECT  135.936 2.151 136.48 218.439 ;
        RECT  127.936 2.151 128.48 218.439 ;
        RECT  119.936 2.151 120.48 218.439 ;
        RECT  111.936 2.151 112.48 218.439 ;
        RECT  103.936 2.151 104.48 218.439 ;
        RECT  95.936 2.151 96.48 218.439 ;
        RECT  87.936 2.151 88.48 218.439 ;
        RECT  79.936 2.151 80.48 218.439 ;
        RECT  71.936 2.151 72.48 218.439 ;
        RECT  63.936 2.151 64.48 218.439 ;
        RECT  55.936 2.151 56.48 218.439 ;
        RECT  47.936 2.151 48.48 218.439 ;
        RECT  39.936 2.151 40.48 218.439 ;
        RECT  31.936 2.151 32.48 218.439 ;
        RECT  23.936 2.151 24.48 218.439 ;
        RECT  15.936 2.151 16.48 218.439 ;
        RECT  7.936 2.151 8.48 218.439 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  2.16 0 183.978 220.59 ;
    LAYER LVTP ;
     RECT  2.16 0 183.978 220.59 ;
    LAYER RVTN ;
     RECT  2.16 0 183.978 220.59 ;
    LAYER RVTP ;
     RECT  2.16 0 183.978 220.59 ;
    LAYER SLVTN ;
     RECT  2.16 0 183.978 220.59 ;
    LAYER SLVTP ;
     RECT  2.16 0 183.978 220.59 ;
    LAYER M1 ;
     RECT  2.16 0 183.978 220.59 ;
    LAYER M2 ;
     RECT  2.16 0 183.978 220.59 ;
    LAYER M3 ;
     RECT  2.16 0 183.978 220.59 ;
    LAYER M4 ;
     RECT  2.16 0 183.978 220.59 ;
    LAYER M5 ;
     RECT  2.16 0 183.978 220.59 ;
    LAYER M6 ;
     RECT  2.16 0 183.978 220.59 ;
    LAYER M7 ;
     RECT  2.16 0 183.978 220.59 ;
  END
END ecs_top
END LIBRARY
