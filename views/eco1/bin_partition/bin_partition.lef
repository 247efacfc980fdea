# bin_partition abstract, from the routed partition, 6_final.odb and 6_final.spef
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bin_partition
  FOREIGN bin_partition 0 0 ;
  CLASS BLOCK ;
  SIZE 1375.2 BY 1387.26 ;
  PIN xo_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1288.04 1375.2 1288.24 ;
    END
  END xo_data[31]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1353.98 1386.54 1354.18 1387.26 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1353.02 1386.54 1353.22 1387.26 ;
    END
  END scan_out[1]
  PIN xo_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1261.16 1375.2 1261.36 ;
    END
  END xo_data[0]
  PIN xo_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1156.16 1375.2 1156.36 ;
    END
  END xo_data[10]
  PIN xo_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1194.8 1375.2 1195 ;
    END
  END xo_data[1]
  PIN xo_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1220.84 1375.2 1221.04 ;
    END
  END xo_data[2]
  PIN xo_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1262 1375.2 1262.2 ;
    END
  END xo_data[30]
  PIN xo_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1165.4 1375.2 1165.6 ;
    END
  END xo_data[3]
  PIN xo_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1221.68 1375.2 1221.88 ;
    END
  END xo_data[4]
  PIN xo_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1283.84 1375.2 1284.04 ;
    END
  END xo_data[5]
  PIN xo_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1262.84 1375.2 1263.04 ;
    END
  END xo_data[6]
  PIN xo_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1222.52 1375.2 1222.72 ;
    END
  END xo_data[7]
  PIN xo_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1237.64 1375.2 1237.84 ;
    END
  END xo_data[8]
  PIN xo_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1179.68 1375.2 1179.88 ;
    END
  END xo_data[9]
  PIN acc_commit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1263.68 1375.2 1263.88 ;
    END
  END acc_commit
  PIN cfg_req_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1196.48 1375.2 1196.68 ;
    END
  END cfg_req_ready
  PIN cfg_req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1157.84 1375.2 1158.04 ;
    END
  END cfg_req_valid
  PIN cfg_wr_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1224.2 1375.2 1224.4 ;
    END
  END cfg_wr_data[0]
  PIN cfg_wr_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1158.68 1375.2 1158.88 ;
    END
  END cfg_wr_data[1]
  PIN cfg_wr_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1264.52 1375.2 1264.72 ;
    END
  END cfg_wr_data[2]
  PIN cfg_wr_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1244.36 1375.2 1244.56 ;
    END
  END cfg_wr_data[3]
  PIN cfg_wr_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1198.16 1375.2 1198.36 ;
    END
  END cfg_wr_data[4]
  PIN cfg_wr_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1188.92 1375.2 1189.12 ;
    END
  END cfg_wr_data[5]
  PIN cfg_wr_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1265.36 1375.2 1265.56 ;
    END
  END cfg_wr_data[6]
  PIN cfg_wr_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1175.48 1375.2 1175.68 ;
    END
  END cfg_wr_data[7]
  PIN cfg_wr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1243.52 1375.2 1243.72 ;
    END
  END cfg_wr_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1226.72 1375.2 1226.92 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1277.96 1375.2 1278.16 ;
    END
  END core_rst_n
  PIN det_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 611 0.72 611.2 ;
    END
  END det_clk
  PIN det_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 611.84 0.72 612.04 ;
    END
  END det_rst_n
  PIN ev_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 652.16 0.72 652.36 ;
    END
  END ev_data[0]
  PIN ev_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 626.96 0.72 627.16 ;
    END
  END ev_data[10]
  PIN ev_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 674 0.72 674.2 ;
    END
  END ev_data[11]
  PIN ev_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 651.32 0.72 651.52 ;
    END
  END ev_data[12]
  PIN ev_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 673.16 0.72 673.36 ;
    END
  END ev_data[13]
  PIN ev_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 626.12 0.72 626.32 ;
    END
  END ev_data[14]
  PIN ev_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 641.24 0.72 641.44 ;
    END
  END ev_data[15]
  PIN ev_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 683.24 0.72 683.44 ;
    END
  END ev_data[16]
  PIN ev_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 690.8 0.72 691 ;
    END
  END ev_data[17]
  PIN ev_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 625.28 0.72 625.48 ;
    END
  END ev_data[18]
  PIN ev_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 679.04 0.72 679.24 ;
    END
  END ev_data[19]
  PIN ev_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 665.6 0.72 665.8 ;
    END
  END ev_data[1]
  PIN ev_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 648.8 0.72 649 ;
    END
  END ev_data[20]
  PIN ev_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 624.44 0.72 624.64 ;
    END
  END ev_data[21]
  PIN ev_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 639.56 0.72 639.76 ;
    END
  END ev_data[22]
  PIN ev_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 647.96 0.72 648.16 ;
    END
  END ev_data[23]
  PIN ev_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 615.2 0.72 615.4 ;
    END
  END ev_data[24]
  PIN ev_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 623.6 0.72 623.8 ;
    END
  END ev_data[25]
  PIN ev_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 647.12 0.72 647.32 ;
    END
  END ev_data[26]
  PIN ev_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 669.8 0.72 670 ;
    END
  END ev_data[27]
  PIN ev_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 694.16 0.72 694.36 ;
    END
  END ev_data[28]
  PIN ev_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 622.76 0.72 622.96 ;
    END
  END ev_data[29]
  PIN ev_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 689.12 0.72 689.32 ;
    END
  END ev_data[2]
  PIN ev_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 662.24 0.72 662.44 ;
    END
  END ev_data[30]
  PIN ev_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 645.44 0.72 645.64 ;
    END
  END ev_data[31]
  PIN ev_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 654.68 0.72 654.88 ;
    END
  END ev_data[32]
  PIN ev_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 621.92 0.72 622.12 ;
    END
  END ev_data[33]
  PIN ev_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 644.6 0.72 644.8 ;
    END
  END ev_data[34]
  PIN ev_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 676.52 0.72 676.72 ;
    END
  END ev_data[35]
  PIN ev_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 612.68 0.72 612.88 ;
    END
  END ev_data[36]
  PIN ev_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 621.08 0.72 621.28 ;
    END
  END ev_data[37]
  PIN ev_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 680.72 0.72 680.92 ;
    END
  END ev_data[38]
  PIN ev_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 653 0.72 653.2 ;
    END
  END ev_data[39]
  PIN ev_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 642.92 0.72 643.12 ;
    END
  END ev_data[3]
  PIN ev_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 692.48 0.72 692.68 ;
    END
  END ev_data[40]
  PIN ev_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 620.24 0.72 620.44 ;
    END
  END ev_data[41]
  PIN ev_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 642.08 0.72 642.28 ;
    END
  END ev_data[42]
  PIN ev_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 678.2 0.72 678.4 ;
    END
  END ev_data[43]
  PIN ev_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 691.64 0.72 691.84 ;
    END
  END ev_data[44]
  PIN ev_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 619.4 0.72 619.6 ;
    END
  END ev_data[45]
  PIN ev_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 614.36 0.72 614.56 ;
    END
  END ev_data[46]
  PIN ev_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 657.2 0.72 657.4 ;
    END
  END ev_data[47]
  PIN ev_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 640.4 0.72 640.6 ;
    END
  END ev_data[48]
  PIN ev_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 675.68 0.72 675.88 ;
    END
  END ev_data[49]
  PIN ev_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 684.92 0.72 685.12 ;
    END
  END ev_data[4]
  PIN ev_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 618.56 0.72 618.76 ;
    END
  END ev_data[50]
  PIN ev_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 682.4 0.72 682.6 ;
    END
  END ev_data[51]
  PIN ev_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 655.52 0.72 655.72 ;
    END
  END ev_data[52]
  PIN ev_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 638.72 0.72 638.92 ;
    END
  END ev_data[53]
  PIN ev_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 660.56 0.72 660.76 ;
    END
  END ev_data[54]
  PIN ev_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 663.92 0.72 664.12 ;
    END
  END ev_data[55]
  PIN ev_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 637.88 0.72 638.08 ;
    END
  END ev_data[56]
  PIN ev_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 677.36 0.72 677.56 ;
    END
  END ev_data[57]
  PIN ev_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 671.48 0.72 671.68 ;
    END
  END ev_data[58]
  PIN ev_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 637.04 0.72 637.24 ;
    END
  END ev_data[59]
  PIN ev_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 670.64 0.72 670.84 ;
    END
  END ev_data[5]
  PIN ev_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 679.88 0.72 680.08 ;
    END
  END ev_data[60]
  PIN ev_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 636.2 0.72 636.4 ;
    END
  END ev_data[61]
  PIN ev_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 688.28 0.72 688.48 ;
    END
  END ev_data[62]
  PIN ev_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 668.96 0.72 669.16 ;
    END
  END ev_data[63]
  PIN ev_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 635.36 0.72 635.56 ;
    END
  END ev_data[64]
  PIN ev_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 668.12 0.72 668.32 ;
    END
  END ev_data[65]
  PIN ev_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 685.76 0.72 685.96 ;
    END
  END ev_data[66]
  PIN ev_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 634.52 0.72 634.72 ;
    END
  END ev_data[67]
  PIN ev_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 684.08 0.72 684.28 ;
    END
  END ev_data[68]
  PIN ev_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 666.44 0.72 666.64 ;
    END
  END ev_data[69]
  PIN ev_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 633.68 0.72 633.88 ;
    END
  END ev_data[6]
  PIN ev_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 632.84 0.72 633.04 ;
    END
  END ev_data[70]
  PIN ev_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 689.96 0.72 690.16 ;
    END
  END ev_data[71]
  PIN ev_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 664.76 0.72 664.96 ;
    END
  END ev_data[72]
  PIN ev_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 649.64 0.72 649.84 ;
    END
  END ev_data[73]
  PIN ev_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 629.48 0.72 629.68 ;
    END
  END ev_data[74]
  PIN ev_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 658.88 0.72 659.08 ;
    END
  END ev_data[75]
  PIN ev_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 663.08 0.72 663.28 ;
    END
  END ev_data[76]
  PIN ev_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 681.56 0.72 681.76 ;
    END
  END ev_data[77]
  PIN ev_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 632 0.72 632.2 ;
    END
  END ev_data[78]
  PIN ev_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 674.84 0.72 675.04 ;
    END
  END ev_data[79]
  PIN ev_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 661.4 0.72 661.6 ;
    END
  END ev_data[7]
  PIN ev_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 656.36 0.72 656.56 ;
    END
  END ev_data[80]
  PIN ev_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 631.16 0.72 631.36 ;
    END
  END ev_data[81]
  PIN ev_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 687.44 0.72 687.64 ;
    END
  END ev_data[82]
  PIN ev_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 659.72 0.72 659.92 ;
    END
  END ev_data[83]
  PIN ev_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 617.72 0.72 617.92 ;
    END
  END ev_data[84]
  PIN ev_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 630.32 0.72 630.52 ;
    END
  END ev_data[85]
  PIN ev_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 646.28 0.72 646.48 ;
    END
  END ev_data[86]
  PIN ev_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 658.04 0.72 658.24 ;
    END
  END ev_data[87]
  PIN ev_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 672.32 0.72 672.52 ;
    END
  END ev_data[88]
  PIN ev_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 616.88 0.72 617.08 ;
    END
  END ev_data[89]
  PIN ev_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 667.28 0.72 667.48 ;
    END
  END ev_data[8]
  PIN ev_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 650.48 0.72 650.68 ;
    END
  END ev_data[90]
  PIN ev_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 693.32 0.72 693.52 ;
    END
  END ev_data[91]
  PIN ev_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 628.64 0.72 628.84 ;
    END
  END ev_data[92]
  PIN ev_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 686.6 0.72 686.8 ;
    END
  END ev_data[93]
  PIN ev_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 616.04 0.72 616.24 ;
    END
  END ev_data[94]
  PIN ev_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 643.76 0.72 643.96 ;
    END
  END ev_data[95]
  PIN ev_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 653.84 0.72 654.04 ;
    END
  END ev_data[9]
  PIN ev_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 627.8 0.72 628 ;
    END
  END ev_ready
  PIN ev_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 613.52 0.72 613.72 ;
    END
  END ev_valid
  PIN mi_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1266.2 1375.2 1266.4 ;
    END
  END mi_data[0]
  PIN mi_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1268.72 1375.2 1268.92 ;
    END
  END mi_data[10]
  PIN mi_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1180.52 1375.2 1180.72 ;
    END
  END mi_data[11]
  PIN mi_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1182.2 1375.2 1182.4 ;
    END
  END mi_data[12]
  PIN mi_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1267.04 1375.2 1267.24 ;
    END
  END mi_data[13]
  PIN mi_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1201.52 1375.2 1201.72 ;
    END
  END mi_data[14]
  PIN mi_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1171.28 1375.2 1171.48 ;
    END
  END mi_data[15]
  PIN mi_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1278.8 1375.2 1279 ;
    END
  END mi_data[16]
  PIN mi_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1188.08 1375.2 1188.28 ;
    END
  END mi_data[17]
  PIN mi_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1178 1375.2 1178.2 ;
    END
  END mi_data[18]
  PIN mi_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1230.08 1375.2 1230.28 ;
    END
  END mi_data[19]
  PIN mi_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1267.88 1375.2 1268.08 ;
    END
  END mi_data[1]
  PIN mi_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1193.96 1375.2 1194.16 ;
    END
  END mi_data[20]
  PIN mi_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1230.92 1375.2 1231.12 ;
    END
  END mi_data[21]
  PIN mi_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1199.84 1375.2 1200.04 ;
    END
  END mi_data[22]
  PIN mi_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1279.64 1375.2 1279.84 ;
    END
  END mi_data[23]
  PIN mi_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1231.76 1375.2 1231.96 ;
    END
  END mi_data[24]
  PIN mi_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1204.88 1375.2 1205.08 ;
    END
  END mi_data[25]
  PIN mi_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1170.44 1375.2 1170.64 ;
    END
  END mi_data[26]
  PIN mi_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1269.56 1375.2 1269.76 ;
    END
  END mi_data[27]
  PIN mi_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1174.64 1375.2 1174.84 ;
    END
  END mi_data[28]
  PIN mi_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1272.08 1375.2 1272.28 ;
    END
  END mi_data[29]
  PIN mi_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1233.44 1375.2 1233.64 ;
    END
  END mi_data[2]
  PIN mi_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1206.56 1375.2 1206.76 ;
    END
  END mi_data[30]
  PIN mi_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1280.48 1375.2 1280.68 ;
    END
  END mi_data[31]
  PIN mi_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1270.4 1375.2 1270.6 ;
    END
  END mi_data[3]
  PIN mi_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1173.8 1375.2 1174 ;
    END
  END mi_data[4]
  PIN mi_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1186.4 1375.2 1186.6 ;
    END
  END mi_data[5]
  PIN mi_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1235.12 1375.2 1235.32 ;
    END
  END mi_data[6]
  PIN mi_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1271.24 1375.2 1271.44 ;
    END
  END mi_data[7]
  PIN mi_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1191.44 1375.2 1191.64 ;
    END
  END mi_data[8]
  PIN mi_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1235.96 1375.2 1236.16 ;
    END
  END mi_data[9]
  PIN mi_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1176.32 1375.2 1176.52 ;
    END
  END mi_ready
  PIN mi_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1281.32 1375.2 1281.52 ;
    END
  END mi_valid
  PIN mo_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1236.8 1375.2 1237 ;
    END
  END mo_data[0]
  PIN mo_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1284.68 1375.2 1284.88 ;
    END
  END mo_data[10]
  PIN mo_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1183.04 1375.2 1183.24 ;
    END
  END mo_data[11]
  PIN mo_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1272.92 1375.2 1273.12 ;
    END
  END mo_data[12]
  PIN mo_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1189.76 1375.2 1189.96 ;
    END
  END mo_data[13]
  PIN mo_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1152.8 1375.2 1153 ;
    END
  END mo_data[14]
  PIN mo_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1238.48 1375.2 1238.68 ;
    END
  END mo_data[15]
  PIN mo_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1211.6 1375.2 1211.8 ;
    END
  END mo_data[16]
  PIN mo_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1273.76 1375.2 1273.96 ;
    END
  END mo_data[17]
  PIN mo_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1239.32 1375.2 1239.52 ;
    END
  END mo_data[18]
  PIN mo_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1181.36 1375.2 1181.56 ;
    END
  END mo_data[19]
  PIN mo_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1172.96 1375.2 1173.16 ;
    END
  END mo_data[1]
  PIN mo_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1240.16 1375.2 1240.36 ;
    END
  END mo_data[20]
  PIN mo_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1213.28 1375.2 1213.48 ;
    END
  END mo_data[21]
  PIN mo_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1255.28 1375.2 1255.48 ;
    END
  END mo_data[22]
  PIN mo_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1241 1375.2 1241.2 ;
    END
  END mo_data[23]
  PIN mo_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1183.88 1375.2 1184.08 ;
    END
  END mo_data[24]
  PIN mo_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1285.52 1375.2 1285.72 ;
    END
  END mo_data[25]
  PIN mo_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1241.84 1375.2 1242.04 ;
    END
  END mo_data[26]
  PIN mo_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1214.96 1375.2 1215.16 ;
    END
  END mo_data[27]
  PIN mo_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1185.56 1375.2 1185.76 ;
    END
  END mo_data[28]
  PIN mo_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1242.68 1375.2 1242.88 ;
    END
  END mo_data[29]
  PIN mo_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1193.12 1375.2 1193.32 ;
    END
  END mo_data[2]
  PIN mo_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1163.72 1375.2 1163.92 ;
    END
  END mo_data[30]
  PIN mo_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1282.16 1375.2 1282.36 ;
    END
  END mo_data[31]
  PIN mo_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1216.64 1375.2 1216.84 ;
    END
  END mo_data[3]
  PIN mo_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1202.36 1375.2 1202.56 ;
    END
  END mo_data[4]
  PIN mo_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1287.2 1375.2 1287.4 ;
    END
  END mo_data[5]
  PIN mo_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1209.92 1375.2 1210.12 ;
    END
  END mo_data[6]
  PIN mo_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1203.2 1375.2 1203.4 ;
    END
  END mo_data[7]
  PIN mo_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1245.2 1375.2 1245.4 ;
    END
  END mo_data[8]
  PIN mo_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1218.32 1375.2 1218.52 ;
    END
  END mo_data[9]
  PIN mo_header
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1190.6 1375.2 1190.8 ;
    END
  END mo_header
  PIN mo_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1246.04 1375.2 1246.24 ;
    END
  END mo_ready
  PIN mo_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1207.4 1375.2 1207.6 ;
    END
  END mo_valid
  PIN part_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  688.7 1386.54 688.9 1387.26 ;
    END
  END part_id[0]
  PIN xo_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1172.12 1375.2 1172.32 ;
    END
  END xo_data[11]
  PIN part_id[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  686.78 1386.54 686.98 1387.26 ;
    END
  END part_id[1]
  PIN xo_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1246.88 1375.2 1247.08 ;
    END
  END xo_data[12]
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1352.06 1386.54 1352.26 1387.26 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1351.1 1386.54 1351.3 1387.26 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1350.14 1386.54 1350.34 1387.26 ;
    END
  END scan_in[1]
  PIN st_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1220 1375.2 1220.2 ;
    END
  END st_done
  PIN st_idle
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1286.36 1375.2 1286.56 ;
    END
  END st_idle
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  687.74 1386.54 687.94 1387.26 ;
    END
  END test_mode
  PIN cfg_req_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1247.72 1375.2 1247.92 ;
    END
  END cfg_req_data[0]
  PIN cfg_req_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1215.8 1375.2 1216 ;
    END
  END cfg_req_data[1]
  PIN cfg_req_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1274.6 1375.2 1274.8 ;
    END
  END cfg_req_data[2]
  PIN cfg_req_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1248.56 1375.2 1248.76 ;
    END
  END cfg_req_data[3]
  PIN cfg_req_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1154.48 1375.2 1154.68 ;
    END
  END cfg_req_data[4]
  PIN cfg_req_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1195.64 1375.2 1195.84 ;
    END
  END cfg_req_data[5]
  PIN cfg_req_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1159.52 1375.2 1159.72 ;
    END
  END cfg_req_data[6]
  PIN cfg_req_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1249.4 1375.2 1249.6 ;
    END
  END cfg_req_data[7]
  PIN xi_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1168.76 1375.2 1168.96 ;
    END
  END xi_data[0]
  PIN xi_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1283 1375.2 1283.2 ;
    END
  END xi_data[10]
  PIN xi_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1169.6 1375.2 1169.8 ;
    END
  END xi_data[11]
  PIN xi_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1250.24 1375.2 1250.44 ;
    END
  END xi_data[12]
  PIN xi_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1223.36 1375.2 1223.56 ;
    END
  END xi_data[13]
  PIN xi_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1199 1375.2 1199.2 ;
    END
  END xi_data[14]
  PIN xi_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1167.08 1375.2 1167.28 ;
    END
  END xi_data[15]
  PIN xi_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1251.08 1375.2 1251.28 ;
    END
  END xi_data[16]
  PIN xi_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1208.24 1375.2 1208.44 ;
    END
  END xi_data[17]
  PIN xi_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1200.68 1375.2 1200.88 ;
    END
  END xi_data[18]
  PIN xi_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1225.88 1375.2 1226.08 ;
    END
  END xi_data[19]
  PIN xi_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1251.92 1375.2 1252.12 ;
    END
  END xi_data[1]
  PIN xi_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1229.24 1375.2 1229.44 ;
    END
  END xi_data[20]
  PIN xi_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1212.44 1375.2 1212.64 ;
    END
  END xi_data[21]
  PIN xi_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1227.56 1375.2 1227.76 ;
    END
  END xi_data[22]
  PIN xi_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1252.76 1375.2 1252.96 ;
    END
  END xi_data[23]
  PIN xi_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1151.96 1375.2 1152.16 ;
    END
  END xi_data[24]
  PIN xi_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1275.44 1375.2 1275.64 ;
    END
  END xi_data[25]
  PIN xi_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1162.88 1375.2 1163.08 ;
    END
  END xi_data[26]
  PIN xi_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1253.6 1375.2 1253.8 ;
    END
  END xi_data[27]
  PIN xi_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1153.64 1375.2 1153.84 ;
    END
  END xi_data[28]
  PIN xi_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1205.72 1375.2 1205.92 ;
    END
  END xi_data[29]
  PIN xi_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1192.28 1375.2 1192.48 ;
    END
  END xi_data[2]
  PIN xi_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1254.44 1375.2 1254.64 ;
    END
  END xi_data[30]
  PIN xi_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1184.72 1375.2 1184.92 ;
    END
  END xi_data[31]
  PIN xi_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1228.4 1375.2 1228.6 ;
    END
  END xi_data[3]
  PIN xi_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1162.04 1375.2 1162.24 ;
    END
  END xi_data[4]
  PIN xi_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1276.28 1375.2 1276.48 ;
    END
  END xi_data[5]
  PIN xi_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1167.92 1375.2 1168.12 ;
    END
  END xi_data[6]
  PIN xi_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1209.08 1375.2 1209.28 ;
    END
  END xi_data[7]
  PIN xi_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1157 1375.2 1157.2 ;
    END
  END xi_data[8]
  PIN xi_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1256.12 1375.2 1256.32 ;
    END
  END xi_data[9]
  PIN xi_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1160.36 1375.2 1160.56 ;
    END
  END xi_ready
  PIN xi_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1210.76 1375.2 1210.96 ;
    END
  END xi_valid
  PIN xo_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1187.24 1375.2 1187.44 ;
    END
  END xo_data[13]
  PIN xo_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1256.96 1375.2 1257.16 ;
    END
  END xo_data[14]
  PIN xo_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1155.32 1375.2 1155.52 ;
    END
  END xo_data[15]
  PIN xo_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1225.04 1375.2 1225.24 ;
    END
  END xo_data[16]
  PIN xo_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1164.56 1375.2 1164.76 ;
    END
  END xo_data[17]
  PIN xo_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1257.8 1375.2 1258 ;
    END
  END xo_data[18]
  PIN xo_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1197.32 1375.2 1197.52 ;
    END
  END xo_data[19]
  PIN xo_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1214.12 1375.2 1214.32 ;
    END
  END xo_data[20]
  PIN xo_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1166.24 1375.2 1166.44 ;
    END
  END xo_data[21]
  PIN xo_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1258.64 1375.2 1258.84 ;
    END
  END xo_data[22]
  PIN xo_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1232.6 1375.2 1232.8 ;
    END
  END xo_data[23]
  PIN xo_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1277.12 1375.2 1277.32 ;
    END
  END xo_data[24]
  PIN xo_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1177.16 1375.2 1177.36 ;
    END
  END xo_data[25]
  PIN xo_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1259.48 1375.2 1259.68 ;
    END
  END xo_data[26]
  PIN xo_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1178.84 1375.2 1179.04 ;
    END
  END xo_data[27]
  PIN xo_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1217.48 1375.2 1217.68 ;
    END
  END xo_data[28]
  PIN xo_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1161.2 1375.2 1161.4 ;
    END
  END xo_data[29]
  PIN xo_dest[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1260.32 1375.2 1260.52 ;
    END
  END xo_dest[0]
  PIN xo_dest[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1234.28 1375.2 1234.48 ;
    END
  END xo_dest[1]
  PIN xo_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1219.16 1375.2 1219.36 ;
    END
  END xo_ready
  PIN xo_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1374.48 1204.04 1375.2 1204.24 ;
    END
  END xo_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1307.78 11.12 1309.98 1376.14 ;
        RECT  1232.18 11.12 1234.38 1376.14 ;
        RECT  1156.58 11.12 1158.78 1376.14 ;
        RECT  1080.98 11.12 1083.18 1376.14 ;
        RECT  1005.38 11.12 1007.58 1376.14 ;
        RECT  929.78 11.12 931.98 1376.14 ;
        RECT  854.18 11.12 856.38 1376.14 ;
        RECT  778.58 11.12 780.78 1376.14 ;
        RECT  702.98 11.12 705.18 1376.14 ;
        RECT  627.38 10.71 629.58 1376.14 ;
        RECT  551.78 10.71 553.98 1376.14 ;
        RECT  476.18 10.71 478.38 1376.14 ;
        RECT  400.58 10.71 402.78 1376.14 ;
        RECT  324.98 10.71 327.18 1376.14 ;
        RECT  249.38 10.71 251.58 1376.14 ;
        RECT  173.78 10.71 175.98 1376.14 ;
        RECT  98.18 10.71 100.38 1376.14 ;
        RECT  22.58 10.71 24.78 1376.14 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1345.58 11.12 1347.78 1376.55 ;
        RECT  1269.98 11.12 1272.18 1376.55 ;
        RECT  1194.38 11.12 1196.58 1376.55 ;
        RECT  1118.78 11.12 1120.98 1376.55 ;
        RECT  1043.18 11.12 1045.38 1376.55 ;
        RECT  967.58 11.12 969.78 1376.55 ;
        RECT  891.98 11.12 894.18 1376.55 ;
        RECT  816.38 11.12 818.58 1376.55 ;
        RECT  740.78 11.12 742.98 1376.55 ;
        RECT  665.18 11.12 667.38 1376.55 ;
        RECT  589.58 11.12 591.78 1376.55 ;
        RECT  513.98 11.12 516.18 1376.55 ;
        RECT  438.38 11.12 440.58 1376.55 ;
        RECT  362.78 11.12 364.98 1376.55 ;
        RECT  287.18 11.12 289.38 1376.55 ;
        RECT  211.58 11.12 213.78 1376.55 ;
        RECT  135.98 11.12 138.18 1376.55 ;
        RECT  60.38 11.12 62.58 1376.55 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 1375.200 1387.260 ;
    LAYER Metal2 ;
      RECT 0.000 0.000 1375.200 1387.260 ;
    LAYER Metal3 ;
      RECT 0.000 0.000 1375.200 1387.260 ;
    LAYER Metal4 ;
      RECT 0.000 0.000 1375.200 1387.260 ;
    LAYER Metal5 ;
      RECT 0.000 0.000 1375.200 1387.260 ;
  END
END bin_partition
END LIBRARY
