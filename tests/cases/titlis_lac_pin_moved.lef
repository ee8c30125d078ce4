VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO titlis_lac
  FOREIGN titlis_lac 0 0 ;
  CLASS BLOCK ;
  SIZE 3009.12 BY 876.96 ;
  PIN ctrl_rx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 662.24 3009.12 662.44 ;
    END
  END ctrl_rx_data[0]
  PIN ctrl_rx_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 706.34 3009.12 706.54 ;
    END
  END ctrl_rx_data[10]
  PIN ctrl_rx_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 710.96 3009.12 711.16 ;
    END
  END ctrl_rx_data[11]
  PIN ctrl_rx_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 715.16 3009.12 715.36 ;
    END
  END ctrl_rx_data[12]
  PIN ctrl_rx_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 719.78 3009.12 719.98 ;
    END
  END ctrl_rx_data[13]
  PIN ctrl_rx_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 724.4 3009.12 724.6 ;
    END
  END ctrl_rx_data[14]
  PIN ctrl_rx_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 728.6 3009.12 728.8 ;
    END
  END ctrl_rx_data[15]
  PIN ctrl_rx_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 733.22 3009.12 733.42 ;
    END
  END ctrl_rx_data[16]
  PIN ctrl_rx_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 737.42 3009.12 737.62 ;
    END
  END ctrl_rx_data[17]
  PIN ctrl_rx_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 742.04 3009.12 742.24 ;
    END
  END ctrl_rx_data[18]
  PIN ctrl_rx_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 746.24 3009.12 746.44 ;
    END
  END ctrl_rx_data[19]
  PIN ctrl_rx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 666.44 3009.12 666.64 ;
    END
  END ctrl_rx_data[1]
  PIN ctrl_rx_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 750.86 3009.12 751.06 ;
    END
  END ctrl_rx_data[20]
  PIN ctrl_rx_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 755.48 3009.12 755.68 ;
    END
  END ctrl_rx_data[21]
  PIN ctrl_rx_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 759.68 3009.12 759.88 ;
    END
  END ctrl_rx_data[22]
  PIN ctrl_rx_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 764.3 3009.12 764.5 ;
    END
  END ctrl_rx_data[23]
  PIN ctrl_rx_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 768.5 3009.12 768.7 ;
    END
  END ctrl_rx_data[24]
  PIN ctrl_rx_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 773.12 3009.12 773.32 ;
    END
  END ctrl_rx_data[25]
  PIN ctrl_rx_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 777.32 3009.12 777.52 ;
    END
  END ctrl_rx_data[26]
  PIN ctrl_rx_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 781.94 3009.12 782.14 ;
    END
  END ctrl_rx_data[27]
  PIN ctrl_rx_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 786.56 3009.12 786.76 ;
    END
  END ctrl_rx_data[28]
  PIN ctrl_rx_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 790.76 3009.12 790.96 ;
    END
  END ctrl_rx_data[29]
  PIN ctrl_rx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 671.06 3009.12 671.26 ;
    END
  END ctrl_rx_data[2]
  PIN ctrl_rx_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 795.38 3009.12 795.58 ;
    END
  END ctrl_rx_data[30]
  PIN ctrl_rx_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 799.58 3009.12 799.78 ;
    END
  END ctrl_rx_data[31]
  PIN ctrl_rx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 675.26 3009.12 675.46 ;
    END
  END ctrl_rx_data[3]
  PIN ctrl_rx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 679.88 3009.12 680.08 ;
    END
  END ctrl_rx_data[4]
  PIN ctrl_rx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 684.08 3009.12 684.28 ;
    END
  END ctrl_rx_data[5]
  PIN ctrl_rx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 688.7 3009.12 688.9 ;
    END
  END ctrl_rx_data[6]
  PIN ctrl_rx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 693.32 3009.12 693.52 ;
    END
  END ctrl_rx_data[7]
  PIN ctrl_rx_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 697.52 3009.12 697.72 ;
    END
  END ctrl_rx_data[8]
  PIN ctrl_rx_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 702.14 3009.12 702.34 ;
    END
  END ctrl_rx_data[9]
  PIN ctrl_rx_error
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 826.46 3009.12 826.66 ;
    END
  END ctrl_rx_error
  PIN ctrl_rx_keep[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 808.4 3009.12 808.6 ;
    END
  END ctrl_rx_keep[0]
  PIN ctrl_rx_keep[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 813.02 3009.12 813.22 ;
    END
  END ctrl_rx_keep[1]
  PIN ctrl_rx_keep[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 817.64 3009.12 817.84 ;
    END
  END ctrl_rx_keep[2]
  PIN ctrl_rx_keep[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 821.84 3009.12 822.04 ;
    END
  END ctrl_rx_keep[3]
  PIN ctrl_rx_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 804.2 3009.12 804.4 ;
    END
  END ctrl_rx_last
  PIN ctrl_rx_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 830.66 3009.12 830.86 ;
    END
  END ctrl_rx_ready
  PIN ctrl_rx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 657.62 3009.12 657.82 ;
    END
  END ctrl_rx_valid
  PIN ctrl_tx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 488.78 3009.12 488.98 ;
    END
  END ctrl_tx_data[0]
  PIN ctrl_tx_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 533.3 3009.12 533.5 ;
    END
  END ctrl_tx_data[10]
  PIN ctrl_tx_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 537.92 3009.12 538.12 ;
    END
  END ctrl_tx_data[11]
  PIN ctrl_tx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 542.12 3009.12 542.32 ;
    END
  END ctrl_tx_data[12]
  PIN ctrl_tx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 546.74 3009.12 546.94 ;
    END
  END ctrl_tx_data[13]
  PIN ctrl_tx_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 550.94 3009.12 551.14 ;
    END
  END ctrl_tx_data[14]
  PIN ctrl_tx_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 555.56 3009.12 555.76 ;
    END
  END ctrl_tx_data[15]
  PIN ctrl_tx_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 559.76 3009.12 559.96 ;
    END
  END ctrl_tx_data[16]
  PIN ctrl_tx_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 564.38 3009.12 564.58 ;
    END
  END ctrl_tx_data[17]
  PIN ctrl_tx_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 569 3009.12 569.2 ;
    END
  END ctrl_tx_data[18]
  PIN ctrl_tx_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 573.2 3009.12 573.4 ;
    END
  END ctrl_tx_data[19]
  PIN ctrl_tx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 493.4 3009.12 493.6 ;
    END
  END ctrl_tx_data[1]
  PIN ctrl_tx_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 577.82 3009.12 578.02 ;
    END
  END ctrl_tx_data[20]
  PIN ctrl_tx_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 582.02 3009.12 582.22 ;
    END
  END ctrl_tx_data[21]
  PIN ctrl_tx_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 586.64 3009.12 586.84 ;
    END
  END ctrl_tx_data[22]
  PIN ctrl_tx_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 590.84 3009.12 591.04 ;
    END
  END ctrl_tx_data[23]
  PIN ctrl_tx_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 595.46 3009.12 595.66 ;
    END
  END ctrl_tx_data[24]
  PIN ctrl_tx_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 600.08 3009.12 600.28 ;
    END
  END ctrl_tx_data[25]
  PIN ctrl_tx_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 604.28 3009.12 604.48 ;
    END
  END ctrl_tx_data[26]
  PIN ctrl_tx_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 608.9 3009.12 609.1 ;
    END
  END ctrl_tx_data[27]
  PIN ctrl_tx_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 613.1 3009.12 613.3 ;
    END
  END ctrl_tx_data[28]
  PIN ctrl_tx_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 617.72 3009.12 617.92 ;
    END
  END ctrl_tx_data[29]
  PIN ctrl_tx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 497.6 3009.12 497.8 ;
    END
  END ctrl_tx_data[2]
  PIN ctrl_tx_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 621.92 3009.12 622.12 ;
    END
  END ctrl_tx_data[30]
  PIN ctrl_tx_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 626.54 3009.12 626.74 ;
    END
  END ctrl_tx_data[31]
  PIN ctrl_tx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 502.22 3009.12 502.42 ;
    END
  END ctrl_tx_data[3]
  PIN ctrl_tx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 506.84 3009.12 507.04 ;
    END
  END ctrl_tx_data[4]
  PIN ctrl_tx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 511.04 3009.12 511.24 ;
    END
  END ctrl_tx_data[5]
  PIN ctrl_tx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 515.66 3009.12 515.86 ;
    END
  END ctrl_tx_data[6]
  PIN ctrl_tx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 519.86 3009.12 520.06 ;
    END
  END ctrl_tx_data[7]
  PIN ctrl_tx_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 524.48 3009.12 524.68 ;
    END
  END ctrl_tx_data[8]
  PIN ctrl_tx_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 528.68 3009.12 528.88 ;
    END
  END ctrl_tx_data[9]
  PIN ctrl_tx_keep[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 635.36 3009.12 635.56 ;
    END
  END ctrl_tx_keep[0]
  PIN ctrl_tx_keep[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 639.98 3009.12 640.18 ;
    END
  END ctrl_tx_keep[1]
  PIN ctrl_tx_keep[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 644.18 3009.12 644.38 ;
    END
  END ctrl_tx_keep[2]
  PIN ctrl_tx_keep[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 648.8 3009.12 649 ;
    END
  END ctrl_tx_keep[3]
  PIN ctrl_tx_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 631.16 3009.12 631.36 ;
    END
  END ctrl_tx_last
  PIN ctrl_tx_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 653 3009.12 653.2 ;
    END
  END ctrl_tx_ready
  PIN ctrl_tx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 484.58 3009.12 484.78 ;
    END
  END ctrl_tx_valid
  PIN pipe_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1504.7 876.24 1504.9 876.96 ;
    END
  END pipe_clk
  PIN pipe_link_recover
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1543.58 876.24 1543.78 876.96 ;
    END
  END pipe_link_recover
  PIN pipe_link_up
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1485.02 876.24 1485.22 876.96 ;
    END
  END pipe_link_up
  PIN pipe_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1523.9 876.24 1524.1 876.96 ;
    END
  END pipe_rst_n
  PIN pipe_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  762.14 876.24 762.34 876.96 ;
    END
  END pipe_rx_data[0]
  PIN pipe_rx_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  957.5 876.24 957.7 876.96 ;
    END
  END pipe_rx_data[10]
  PIN pipe_rx_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  976.7 876.24 976.9 876.96 ;
    END
  END pipe_rx_data[11]
  PIN pipe_rx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  996.38 876.24 996.58 876.96 ;
    END
  END pipe_rx_data[12]
  PIN pipe_rx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1016.06 876.24 1016.26 876.96 ;
    END
  END pipe_rx_data[13]
  PIN pipe_rx_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1035.74 876.24 1035.94 876.96 ;
    END
  END pipe_rx_data[14]
  PIN pipe_rx_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1054.94 876.24 1055.14 876.96 ;
    END
  END pipe_rx_data[15]
  PIN pipe_rx_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1074.62 876.24 1074.82 876.96 ;
    END
  END pipe_rx_data[16]
  PIN pipe_rx_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1094.3 876.24 1094.5 876.96 ;
    END
  END pipe_rx_data[17]
  PIN pipe_rx_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1113.5 876.24 1113.7 876.96 ;
    END
  END pipe_rx_data[18]
  PIN pipe_rx_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1133.18 876.24 1133.38 876.96 ;
    END
  END pipe_rx_data[19]
  PIN pipe_rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  781.34 876.24 781.54 876.96 ;
    END
  END pipe_rx_data[1]
  PIN pipe_rx_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1152.86 876.24 1153.06 876.96 ;
    END
  END pipe_rx_data[20]
  PIN pipe_rx_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1172.06 876.24 1172.26 876.96 ;
    END
  END pipe_rx_data[21]
  PIN pipe_rx_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1191.74 876.24 1191.94 876.96 ;
    END
  END pipe_rx_data[22]
  PIN pipe_rx_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1211.42 876.24 1211.62 876.96 ;
    END
  END pipe_rx_data[23]
  PIN pipe_rx_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1231.1 876.24 1231.3 876.96 ;
    END
  END pipe_rx_data[24]
  PIN pipe_rx_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1250.3 876.24 1250.5 876.96 ;
    END
  END pipe_rx_data[25]
  PIN pipe_rx_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1269.98 876.24 1270.18 876.96 ;
    END
  END pipe_rx_data[26]
  PIN pipe_rx_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1289.66 876.24 1289.86 876.96 ;
    END
  END pipe_rx_data[27]
  PIN pipe_rx_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1308.86 876.24 1309.06 876.96 ;
    END
  END pipe_rx_data[28]
  PIN pipe_rx_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1328.54 876.24 1328.74 876.96 ;
    END
  END pipe_rx_data[29]
  PIN pipe_rx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  801.02 876.24 801.22 876.96 ;
    END
  END pipe_rx_data[2]
  PIN pipe_rx_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1348.22 876.24 1348.42 876.96 ;
    END
  END pipe_rx_data[30]
  PIN pipe_rx_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1367.9 876.24 1368.1 876.96 ;
    END
  END pipe_rx_data[31]
  PIN pipe_rx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  820.7 876.24 820.9 876.96 ;
    END
  END pipe_rx_data[3]
  PIN pipe_rx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  839.9 876.24 840.1 876.96 ;
    END
  END pipe_rx_data[4]
  PIN pipe_rx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  859.58 876.24 859.78 876.96 ;
    END
  END pipe_rx_data[5]
  PIN pipe_rx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  879.26 876.24 879.46 876.96 ;
    END
  END pipe_rx_data[6]
  PIN pipe_rx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  898.94 876.24 899.14 876.96 ;
    END
  END pipe_rx_data[7]
  PIN pipe_rx_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  918.14 876.24 918.34 876.96 ;
    END
  END pipe_rx_data[8]
  PIN pipe_rx_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  937.82 876.24 938.02 876.96 ;
    END
  END pipe_rx_data[9]
  PIN pipe_rx_datak[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1387.1 876.24 1387.3 876.96 ;
    END
  END pipe_rx_datak[0]
  PIN pipe_rx_datak[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1406.78 876.24 1406.98 876.96 ;
    END
  END pipe_rx_datak[1]
  PIN pipe_rx_datak[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1426.46 876.24 1426.66 876.96 ;
    END
  END pipe_rx_datak[2]
  PIN pipe_rx_datak[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1445.66 876.24 1445.86 876.96 ;
    END
  END pipe_rx_datak[3]
  PIN pipe_rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1465.34 876.24 1465.54 876.96 ;
    END
  END pipe_rx_valid
  PIN pipe_tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1641.02 876.24 1641.22 876.96 ;
    END
  END pipe_tx_data[0]
  PIN pipe_tx_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1836.86 876.24 1837.06 876.96 ;
    END
  END pipe_tx_data[10]
  PIN pipe_tx_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1856.06 876.24 1856.26 876.96 ;
    END
  END pipe_tx_data[11]
  PIN pipe_tx_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1875.74 876.24 1875.94 876.96 ;
    END
  END pipe_tx_data[12]
  PIN pipe_tx_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1895.42 876.24 1895.62 876.96 ;
    END
  END pipe_tx_data[13]
  PIN pipe_tx_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1914.62 876.24 1914.82 876.96 ;
    END
  END pipe_tx_data[14]
  PIN pipe_tx_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1934.3 876.24 1934.5 876.96 ;
    END
  END pipe_tx_data[15]
  PIN pipe_tx_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1953.98 876.24 1954.18 876.96 ;
    END
  END pipe_tx_data[16]
  PIN pipe_tx_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1973.18 876.24 1973.38 876.96 ;
    END
  END pipe_tx_data[17]
  PIN pipe_tx_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1992.86 876.24 1993.06 876.96 ;
    END
  END pipe_tx_data[18]
  PIN pipe_tx_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2012.54 876.24 2012.74 876.96 ;
    END
  END pipe_tx_data[19]
  PIN pipe_tx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1660.7 876.24 1660.9 876.96 ;
    END
  END pipe_tx_data[1]
  PIN pipe_tx_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2032.22 876.24 2032.42 876.96 ;
    END
  END pipe_tx_data[20]
  PIN pipe_tx_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2051.42 876.24 2051.62 876.96 ;
    END
  END pipe_tx_data[21]
  PIN pipe_tx_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2071.1 876.24 2071.3 876.96 ;
    END
  END pipe_tx_data[22]
  PIN pipe_tx_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2090.78 876.24 2090.98 876.96 ;
    END
  END pipe_tx_data[23]
  PIN pipe_tx_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2109.98 876.24 2110.18 876.96 ;
    END
  END pipe_tx_data[24]
  PIN pipe_tx_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2129.66 876.24 2129.86 876.96 ;
    END
  END pipe_tx_data[25]
  PIN pipe_tx_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2149.34 876.24 2149.54 876.96 ;
    END
  END pipe_tx_data[26]
  PIN pipe_tx_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2169.02 876.24 2169.22 876.96 ;
    END
  END pipe_tx_data[27]
  PIN pipe_tx_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2188.22 876.24 2188.42 876.96 ;
    END
  END pipe_tx_data[28]
  PIN pipe_tx_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2207.9 876.24 2208.1 876.96 ;
    END
  END pipe_tx_data[29]
  PIN pipe_tx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1680.38 876.24 1680.58 876.96 ;
    END
  END pipe_tx_data[2]
  PIN pipe_tx_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2227.58 876.24 2227.78 876.96 ;
    END
  END pipe_tx_data[30]
  PIN pipe_tx_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2246.78 876.24 2246.98 876.96 ;
    END
  END pipe_tx_data[31]
  PIN pipe_tx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1700.06 876.24 1700.26 876.96 ;
    END
  END pipe_tx_data[3]
  PIN pipe_tx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1719.26 876.24 1719.46 876.96 ;
    END
  END pipe_tx_data[4]
  PIN pipe_tx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1738.94 876.24 1739.14 876.96 ;
    END
  END pipe_tx_data[5]
  PIN pipe_tx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1758.62 876.24 1758.82 876.96 ;
    END
  END pipe_tx_data[6]
  PIN pipe_tx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1777.82 876.24 1778.02 876.96 ;
    END
  END pipe_tx_data[7]
  PIN pipe_tx_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1797.5 876.24 1797.7 876.96 ;
    END
  END pipe_tx_data[8]
  PIN pipe_tx_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1817.18 876.24 1817.38 876.96 ;
    END
  END pipe_tx_data[9]
  PIN pipe_tx_datak[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1563.26 876.24 1563.46 876.96 ;
    END
  END pipe_tx_datak[0]
  PIN pipe_tx_datak[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1582.46 876.24 1582.66 876.96 ;
    END
  END pipe_tx_datak[1]
  PIN pipe_tx_datak[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1602.14 876.24 1602.34 876.96 ;
    END
  END pipe_tx_datak[2]
  PIN pipe_tx_datak[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1621.82 876.24 1622.02 876.96 ;
    END
  END pipe_tx_datak[3]
  PIN sample_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1373.18 0 1373.38 0.72 ;
    END
  END sample_clk
  PIN sample_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1489.34 0 1489.54 0.72 ;
    END
  END sample_data[0]
  PIN sample_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1876.22 0 1876.42 0.72 ;
    END
  END sample_data[10]
  PIN sample_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1915.1 0 1915.3 0.72 ;
    END
  END sample_data[11]
  PIN sample_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1953.5 0 1953.7 0.72 ;
    END
  END sample_data[12]
  PIN sample_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1992.38 0 1992.58 0.72 ;
    END
  END sample_data[13]
  PIN sample_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2031.26 0 2031.46 0.72 ;
    END
  END sample_data[14]
  PIN sample_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2069.66 0 2069.86 0.72 ;
    END
  END sample_data[15]
  PIN sample_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2108.54 0 2108.74 0.72 ;
    END
  END sample_data[16]
  PIN sample_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2146.94 0 2147.14 0.72 ;
    END
  END sample_data[17]
  PIN sample_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2185.82 0 2186.02 0.72 ;
    END
  END sample_data[18]
  PIN sample_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2224.7 0 2224.9 0.72 ;
    END
  END sample_data[19]
  PIN sample_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1528.22 0 1528.42 0.72 ;
    END
  END sample_data[1]
  PIN sample_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2263.1 0 2263.3 0.72 ;
    END
  END sample_data[20]
  PIN sample_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2301.98 0 2302.18 0.72 ;
    END
  END sample_data[21]
  PIN sample_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2340.38 0 2340.58 0.72 ;
    END
  END sample_data[22]
  PIN sample_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2379.26 0 2379.46 0.72 ;
    END
  END sample_data[23]
  PIN sample_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2418.14 0 2418.34 0.72 ;
    END
  END sample_data[24]
  PIN sample_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2456.54 0 2456.74 0.72 ;
    END
  END sample_data[25]
  PIN sample_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2495.42 0 2495.62 0.72 ;
    END
  END sample_data[26]
  PIN sample_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2533.82 0 2534.02 0.72 ;
    END
  END sample_data[27]
  PIN sample_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2572.7 0 2572.9 0.72 ;
    END
  END sample_data[28]
  PIN sample_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2611.58 0 2611.78 0.72 ;
    END
  END sample_data[29]
  PIN sample_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1566.62 0 1566.82 0.72 ;
    END
  END sample_data[2]
  PIN sample_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2649.98 0 2650.18 0.72 ;
    END
  END sample_data[30]
  PIN sample_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2688.86 0 2689.06 0.72 ;
    END
  END sample_data[31]
  PIN sample_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1605.5 0 1605.7 0.72 ;
    END
  END sample_data[3]
  PIN sample_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1644.38 0 1644.58 0.72 ;
    END
  END sample_data[4]
  PIN sample_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1682.78 0 1682.98 0.72 ;
    END
  END sample_data[5]
  PIN sample_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1721.66 0 1721.86 0.72 ;
    END
  END sample_data[6]
  PIN sample_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1760.06 0 1760.26 0.72 ;
    END
  END sample_data[7]
  PIN sample_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1798.94 0 1799.14 0.72 ;
    END
  END sample_data[8]
  PIN sample_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1837.82 0 1838.02 0.72 ;
    END
  END sample_data[9]
  PIN sample_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1412.06 0 1412.26 0.72 ;
    END
  END sample_rst_n
  PIN sample_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1450.94 0 1451.14 0.72 ;
    END
  END sample_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 421.16 0.72 421.36 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 148.58 0.72 148.78 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 216.62 0.72 216.82 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 285.08 0.72 285.28 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 353.12 0.72 353.32 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 489.62 0.72 489.82 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 557.66 0.72 557.86 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 626.12 0.72 626.32 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 694.16 0.72 694.36 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 455.6 0.72 455.8 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 182.6 0.72 182.8 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 250.64 0.72 250.84 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 319.1 0.72 319.3 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 387.14 0.72 387.34 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 523.64 0.72 523.84 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 591.68 0.72 591.88 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 660.14 0.72 660.34 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 728.18 0.72 728.38 ;
    END
  END scan_out[7]
  PIN trig_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3008.4 219.56 3009.12 219.76 ;
    END
  END trig_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2984.56 875.32 2988.56 876.96 ;
        RECT  2984.56 0 2988.56 1.64 ;
        RECT  2984.56 0 2988.56 876.96 ;
        RECT  2893.36 875.32 2897.36 876.96 ;
        RECT  2893.36 0 2897.36 1.64 ;
        RECT  2893.36 0 2897.36 876.96 ;
        RECT  2802.16 875.32 2806.16 876.96 ;
        RECT  2802.16 0 2806.16 1.64 ;
        RECT  2802.16 0 2806.16 876.96 ;
        RECT  2710.96 875.32 2714.96 876.96 ;
        RECT  2710.96 0 2714.96 1.64 ;
        RECT  2710.96 0 2714.96 876.96 ;
        RECT  2619.76 875.32 2623.76 876.96 ;
        RECT  2619.76 0 2623.76 1.64 ;
        RECT  2619.76 0 2623.76 876.96 ;
        RECT  2528.56 875.32 2532.56 876.96 ;
        RECT  2528.56 0 2532.56 1.64 ;
        RECT  2528.56 0 2532.56 876.96 ;
        RECT  2437.36 875.32 2441.36 876.96 ;
        RECT  2437.36 0 2441.36 1.64 ;
        RECT  2437.36 0 2441.36 876.96 ;
        RECT  2346.16 875.32 2350.16 876.96 ;
        RECT  2346.16 0 2350.16 1.64 ;
        RECT  2346.16 0 2350.16 876.96 ;
        RECT  2254.96 875.32 2258.96 876.96 ;
        RECT  2254.96 0 2258.96 1.64 ;
        RECT  2254.96 0 2258.96 876.96 ;
        RECT  2163.76 875.32 2167.76 876.96 ;
        RECT  2163.76 0 2167.76 1.64 ;
        RECT  2163.76 0 2167.76 876.96 ;
        RECT  2072.56 875.32 2076.56 876.96 ;
        RECT  2072.56 0 2076.56 1.64 ;
        RECT  2072.56 0 2076.56 876.96 ;
        RECT  1981.36 875.32 1985.36 876.96 ;
        RECT  1981.36 0 1985.36 1.64 ;
        RECT  1981.36 0 1985.36 876.96 ;
        RECT  1890.16 875.32 1894.16 876.96 ;
        RECT  1890.16 0 1894.16 1.64 ;
        RECT  1890.16 0 1894.16 876.96 ;
        RECT  1798.96 875.32 1802.96 876.96 ;
        RECT  1798.96 0 1802.96 1.64 ;
        RECT  1798.96 0 1802.96 876.96 ;
        RECT  1707.76 875.32 1711.76 876.96 ;
        RECT  1707.76 0 1711.76 1.64 ;
        RECT  1707.76 0 1711.76 876.96 ;
        RECT  1616.56 875.32 1620.56 876.96 ;
        RECT  1616.56 0 1620.56 1.64 ;
        RECT  1616.56 0 1620.56 876.96 ;
        RECT  1525.36 875.32 1529.36 876.96 ;
        RECT  1525.36 0 1529.36 1.64 ;
        RECT  1525.36 0 1529.36 876.96 ;
        RECT  1434.16 875.32 1438.16 876.96 ;
        RECT  1434.16 0 1438.16 1.64 ;
        RECT  1434.16 0 1438.16 876.96 ;
        RECT  1342.96 875.32 1346.96 876.96 ;
        RECT  1342.96 0 1346.96 1.64 ;
        RECT  1342.96 0 1346.96 876.96 ;
        RECT  1251.76 875.32 1255.76 876.96 ;
        RECT  1251.76 0 1255.76 1.64 ;
        RECT  1251.76 0 1255.76 876.96 ;
        RECT  1160.56 875.32 1164.56 876.96 ;
        RECT  1160.56 0 1164.56 1.64 ;
        RECT  1160.56 0 1164.56 876.96 ;
        RECT  1069.36 875.32 1073.36 876.96 ;
        RECT  1069.36 0 1073.36 1.64 ;
        RECT  1069.36 0 1073.36 876.96 ;
        RECT  978.16 875.32 982.16 876.96 ;
        RECT  978.16 0 982.16 1.64 ;
        RECT  978.16 0 982.16 876.96 ;
        RECT  886.96 875.32 890.96 876.96 ;
        RECT  886.96 0 890.96 1.64 ;
        RECT  886.96 0 890.96 876.96 ;
        RECT  795.76 875.32 799.76 876.96 ;
        RECT  795.76 0 799.76 1.64 ;
        RECT  795.76 0 799.76 876.96 ;
        RECT  704.56 875.32 708.56 876.96 ;
        RECT  704.56 0 708.56 1.64 ;
        RECT  704.56 0 708.56 876.96 ;
        RECT  613.36 875.32 617.36 876.96 ;
        RECT  613.36 0 617.36 1.64 ;
        RECT  613.36 0 617.36 876.96 ;
        RECT  522.16 875.32 526.16 876.96 ;
        RECT  522.16 0 526.16 1.64 ;
        RECT  522.16 0 526.16 876.96 ;
        RECT  430.96 875.32 434.96 876.96 ;
        RECT  430.96 0 434.96 1.64 ;
        RECT  430.96 0 434.96 876.96 ;
        RECT  339.76 875.32 343.76 876.96 ;
        RECT  339.76 0 343.76 1.64 ;
        RECT  339.76 0 343.76 876.96 ;
        RECT  248.56 875.32 252.56 876.96 ;
        RECT  248.56 0 252.56 1.64 ;
        RECT  248.56 0 252.56 876.96 ;
        RECT  157.36 875.32 161.36 876.96 ;
        RECT  157.36 0 161.36 1.64 ;
        RECT  157.36 0 161.36 876.96 ;
        RECT  66.16 875.32 70.16 876.96 ;
        RECT  66.16 0 70.16 1.64 ;
        RECT  66.16 0 70.16 876.96 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2993.1 539.91 2997.1 556.29 ;
        RECT  2978.14 524.79 2980.14 541.17 ;
        RECT  2993.1 509.67 2997.1 526.05 ;
        RECT  2978.14 494.55 2980.14 510.93 ;
        RECT  2993.1 479.43 2997.1 495.81 ;
        RECT  2978.14 464.31 2980.14 480.69 ;
        RECT  2993.1 449.19 2997.1 465.57 ;
        RECT  2978.14 434.07 2980.14 450.45 ;
        RECT  2993.1 418.95 2997.1 435.33 ;
        RECT  2978.14 403.83 2980.14 420.21 ;
        RECT  2993.1 290.43 2997.1 306.81 ;
        RECT  2978.14 275.31 2980.14 291.69 ;
        RECT  2993.1 260.19 2997.1 276.57 ;
        RECT  2978.14 245.07 2980.14 261.45 ;
        RECT  2993.1 229.95 2997.1 246.33 ;
        RECT  2978.14 214.83 2980.14 231.21 ;
        RECT  2993.1 199.71 2997.1 216.09 ;
        RECT  2978.14 184.59 2980.14 200.97 ;
        RECT  2993.1 169.47 2997.1 185.85 ;
        RECT  2978.14 154.35 2980.14 170.73 ;
        RECT  2938.96 875.32 2942.96 876.96 ;
        RECT  2938.96 0 2942.96 1.64 ;
        RECT  2938.96 0 2942.96 876.96 ;
        RECT  2847.76 875.32 2851.76 876.96 ;
        RECT  2847.76 0 2851.76 1.64 ;
        RECT  2847.76 0 2851.76 876.96 ;
        RECT  2756.56 875.32 2760.56 876.96 ;
        RECT  2756.56 0 2760.56 1.64 ;
        RECT  2756.56 0 2760.56 876.96 ;
        RECT  2665.36 875.32 2669.36 876.96 ;
        RECT  2665.36 0 2669.36 1.64 ;
        RECT  2665.36 0 2669.36 876.96 ;
        RECT  2574.16 875.32 2578.16 876.96 ;
        RECT  2574.16 0 2578.16 1.64 ;
        RECT  2574.16 0 2578.16 876.96 ;
        RECT  2482.96 875.32 2486.96 876.96 ;
        RECT  2482.96 0 2486.96 1.64 ;
        RECT  2482.96 0 2486.96 876.96 ;
        RECT  2391.76 875.32 2395.76 876.96 ;
        RECT  2391.76 0 2395.76 1.64 ;
        RECT  2391.76 0 2395.76 876.96 ;
        RECT  2300.56 875.32 2304.56 876.96 ;
        RECT  2300.56 0 2304.56 1.64 ;
        RECT  2300.56 0 2304.56 876.96 ;
        RECT  2209.36 875.32 2213.36 876.96 ;
        RECT  2209.36 0 2213.36 1.64 ;
        RECT  2209.36 0 2213.36 876.96 ;
        RECT  2118.16 875.32 2122.16 876.96 ;
        RECT  2118.16 0 2122.16 1.64 ;
        RECT  2118.16 0 2122.16 876.96 ;
        RECT  2026.96 875.32 2030.96 876.96 ;
        RECT  2026.96 0 2030.96 1.64 ;
        RECT  2026.96 0 2030.96 876.96 ;
        RECT  1935.76 875.32 1939.76 876.96 ;
        RECT  1935.76 0 1939.76 1.64 ;
        RECT  1935.76 0 1939.76 876.96 ;
        RECT  1844.56 875.32 1848.56 876.96 ;
        RECT  1844.56 0 1848.56 1.64 ;
        RECT  1844.56 0 1848.56 876.96 ;
        RECT  1753.36 875.32 1757.36 876.96 ;
        RECT  1753.36 0 1757.36 1.64 ;
        RECT  1753.36 0 1757.36 876.96 ;
        RECT  1662.16 875.32 1666.16 876.96 ;
        RECT  1662.16 0 1666.16 1.64 ;
        RECT  1662.16 0 1666.16 876.96 ;
        RECT  1570.96 875.32 1574.96 876.96 ;
        RECT  1570.96 0 1574.96 1.64 ;
        RECT  1570.96 0 1574.96 876.96 ;
        RECT  1479.76 875.32 1483.76 876.96 ;
        RECT  1479.76 0 1483.76 1.64 ;
        RECT  1479.76 0 1483.76 876.96 ;
        RECT  1388.56 875.32 1392.56 876.96 ;
        RECT  1388.56 0 1392.56 1.64 ;
        RECT  1388.56 0 1392.56 876.96 ;
        RECT  1297.36 875.32 1301.36 876.96 ;
        RECT  1297.36 0 1301.36 1.64 ;
        RECT  1297.36 0 1301.36 876.96 ;
        RECT  1206.16 875.32 1210.16 876.96 ;
        RECT  1206.16 0 1210.16 1.64 ;
        RECT  1206.16 0 1210.16 876.96 ;
        RECT  1114.96 875.32 1118.96 876.96 ;
        RECT  1114.96 0 1118.96 1.64 ;
        RECT  1114.96 0 1118.96 876.96 ;
        RECT  1023.76 875.32 1027.76 876.96 ;
        RECT  1023.76 0 1027.76 1.64 ;
        RECT  1023.76 0 1027.76 876.96 ;
        RECT  932.56 875.32 936.56 876.96 ;
        RECT  932.56 0 936.56 1.64 ;
        RECT  932.56 0 936.56 876.96 ;
        RECT  841.36 875.32 845.36 876.96 ;
        RECT  841.36 0 845.36 1.64 ;
        RECT  841.36 0 845.36 876.96 ;
        RECT  750.16 875.32 754.16 876.96 ;
        RECT  750.16 0 754.16 1.64 ;
        RECT  750.16 0 754.16 876.96 ;
        RECT  658.96 875.32 662.96 876.96 ;
        RECT  658.96 0 662.96 1.64 ;
        RECT  658.96 0 662.96 876.96 ;
        RECT  567.76 875.32 571.76 876.96 ;
        RECT  567.76 0 571.76 1.64 ;
        RECT  567.76 0 571.76 876.96 ;
        RECT  476.56 875.32 480.56 876.96 ;
        RECT  476.56 0 480.56 1.64 ;
        RECT  476.56 0 480.56 876.96 ;
        RECT  385.36 875.32 389.36 876.96 ;
        RECT  385.36 0 389.36 1.64 ;
        RECT  385.36 0 389.36 876.96 ;
        RECT  294.16 875.32 298.16 876.96 ;
        RECT  294.16 0 298.16 1.64 ;
        RECT  294.16 0 298.16 876.96 ;
        RECT  202.96 875.32 206.96 876.96 ;
        RECT  202.96 0 206.96 1.64 ;
        RECT  202.96 0 206.96 876.96 ;
        RECT  111.76 875.32 115.76 876.96 ;
        RECT  111.76 0 115.76 1.64 ;
        RECT  111.76 0 115.76 876.96 ;
        RECT  20.56 875.32 24.56 876.96 ;
        RECT  20.56 0 24.56 1.64 ;
        RECT  20.56 0 24.56 876.96 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 3009.12 876.96 ;
    LAYER Metal2 ;
     RECT  0 0 3009.12 876.96 ;
    LAYER Metal3 ;
     RECT  0 0 3009.12 876.96 ;
    LAYER Metal4 ;
     RECT  0 0 3009.12 876.96 ;
    LAYER Metal5 ;
     RECT  0 0 3009.12 876.96 ;
    LAYER TopMetal1 ;
     RECT  0 0 3009.12 876.96 ;
  END
END titlis_lac
END LIBRARY
