# Generated file: the top's LEF of release 1.1, written by make handoff (scripts/handoff/abstract_lef.tcl,
# then scripts/handoff/lef_outline.py clip) at commit 7ca8f4d. make handoff compares each later
# release's LEF with it, since pins, pin order and outline stay frozen.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO xcorr_top
  FOREIGN xcorr_top 0 0 ;
  CLASS BLOCK ;
  SIZE 2452 BY 2452 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1070.51 0.5 1070.81 ;
    END
  END clk_core
  PIN clk_reg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  556.23 -0.5 556.51 0.5 ;
    END
  END clk_reg
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  641.33 -0.5 641.61 0.5 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  561.29 -0.5 561.57 0.5 ;
    END
  END reg_addr[0]
  PIN reg_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  577.85 -0.5 578.13 0.5 ;
    END
  END reg_addr[10]
  PIN reg_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  579.23 -0.5 579.51 0.5 ;
    END
  END reg_addr[11]
  PIN reg_addr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  581.07 -0.5 581.35 0.5 ;
    END
  END reg_addr[12]
  PIN reg_addr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  582.91 -0.5 583.19 0.5 ;
    END
  END reg_addr[13]
  PIN reg_addr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  584.29 -0.5 584.57 0.5 ;
    END
  END reg_addr[14]
  PIN reg_addr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  586.13 -0.5 586.41 0.5 ;
    END
  END reg_addr[15]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  562.67 -0.5 562.95 0.5 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  564.51 -0.5 564.79 0.5 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  565.89 -0.5 566.17 0.5 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  567.73 -0.5 568.01 0.5 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  569.57 -0.5 569.85 0.5 ;
    END
  END reg_addr[5]
  PIN reg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  570.95 -0.5 571.23 0.5 ;
    END
  END reg_addr[6]
  PIN reg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  572.79 -0.5 573.07 0.5 ;
    END
  END reg_addr[7]
  PIN reg_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  574.63 -0.5 574.91 0.5 ;
    END
  END reg_addr[8]
  PIN reg_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  576.01 -0.5 576.29 0.5 ;
    END
  END reg_addr[9]
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  642.71 -0.5 642.99 0.5 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  659.73 -0.5 660.01 0.5 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  661.11 -0.5 661.39 0.5 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  662.95 -0.5 663.23 0.5 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  664.79 -0.5 665.07 0.5 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  666.17 -0.5 666.45 0.5 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  668.01 -0.5 668.29 0.5 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  669.85 -0.5 670.13 0.5 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  671.23 -0.5 671.51 0.5 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  673.07 -0.5 673.35 0.5 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  674.45 -0.5 674.73 0.5 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  644.55 -0.5 644.83 0.5 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  676.29 -0.5 676.57 0.5 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  678.13 -0.5 678.41 0.5 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  679.51 -0.5 679.79 0.5 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  681.35 -0.5 681.63 0.5 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  683.19 -0.5 683.47 0.5 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  684.57 -0.5 684.85 0.5 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  686.41 -0.5 686.69 0.5 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  688.25 -0.5 688.53 0.5 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  689.63 -0.5 689.91 0.5 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  691.47 -0.5 691.75 0.5 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  646.39 -0.5 646.67 0.5 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  692.85 -0.5 693.13 0.5 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  694.69 -0.5 694.97 0.5 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  647.77 -0.5 648.05 0.5 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  649.61 -0.5 649.89 0.5 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  651.45 -0.5 651.73 0.5 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  652.83 -0.5 653.11 0.5 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  654.67 -0.5 654.95 0.5 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  656.51 -0.5 656.79 0.5 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  657.89 -0.5 658.17 0.5 ;
    END
  END reg_rdata[9]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  557.61 -0.5 557.89 0.5 ;
    END
  END reg_req
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  587.97 -0.5 588.25 0.5 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  604.53 -0.5 604.81 0.5 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  606.37 -0.5 606.65 0.5 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  607.75 -0.5 608.03 0.5 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  609.59 -0.5 609.87 0.5 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  610.97 -0.5 611.25 0.5 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  612.81 -0.5 613.09 0.5 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  614.65 -0.5 614.93 0.5 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  616.03 -0.5 616.31 0.5 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  617.87 -0.5 618.15 0.5 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  619.71 -0.5 619.99 0.5 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  589.35 -0.5 589.63 0.5 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  621.09 -0.5 621.37 0.5 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  622.93 -0.5 623.21 0.5 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  624.77 -0.5 625.05 0.5 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  626.15 -0.5 626.43 0.5 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  627.99 -0.5 628.27 0.5 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  629.37 -0.5 629.65 0.5 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  631.21 -0.5 631.49 0.5 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  633.05 -0.5 633.33 0.5 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  634.43 -0.5 634.71 0.5 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  636.27 -0.5 636.55 0.5 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  591.19 -0.5 591.47 0.5 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  638.11 -0.5 638.39 0.5 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  639.49 -0.5 639.77 0.5 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  593.03 -0.5 593.31 0.5 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  594.41 -0.5 594.69 0.5 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  596.25 -0.5 596.53 0.5 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  597.63 -0.5 597.91 0.5 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  599.47 -0.5 599.75 0.5 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  601.31 -0.5 601.59 0.5 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  602.69 -0.5 602.97 0.5 ;
    END
  END reg_wdata[9]
  PIN reg_we
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  559.45 -0.5 559.73 0.5 ;
    END
  END reg_we
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 929.07 0.5 929.37 ;
    END
  END rst_core_n
  PIN rst_reg_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  554.39 -0.5 554.67 0.5 ;
    END
  END rst_reg_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  530.93 -0.5 531.21 0.5 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  534.15 -0.5 534.43 0.5 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  535.99 -0.5 536.27 0.5 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  537.83 -0.5 538.11 0.5 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  539.21 -0.5 539.49 0.5 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  541.05 -0.5 541.33 0.5 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  542.89 -0.5 543.17 0.5 ;
    END
  END scan_in[5]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  544.27 -0.5 544.55 0.5 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  546.11 -0.5 546.39 0.5 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  547.49 -0.5 547.77 0.5 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  549.33 -0.5 549.61 0.5 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  551.17 -0.5 551.45 0.5 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  552.55 -0.5 552.83 0.5 ;
    END
  END scan_out[5]
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 937.23 0.5 937.53 ;
    END
  END smp_data[0]
  PIN smp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1020.19 0.5 1020.49 ;
    END
  END smp_data[10]
  PIN smp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1029.03 0.5 1029.33 ;
    END
  END smp_data[11]
  PIN smp_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1037.19 0.5 1037.49 ;
    END
  END smp_data[12]
  PIN smp_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1045.35 0.5 1045.65 ;
    END
  END smp_data[13]
  PIN smp_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1053.51 0.5 1053.81 ;
    END
  END smp_data[14]
  PIN smp_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1062.35 0.5 1062.65 ;
    END
  END smp_data[15]
  PIN smp_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1078.67 0.5 1078.97 ;
    END
  END smp_data[16]
  PIN smp_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1086.83 0.5 1087.13 ;
    END
  END smp_data[17]
  PIN smp_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1094.99 0.5 1095.29 ;
    END
  END smp_data[18]
  PIN smp_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1103.83 0.5 1104.13 ;
    END
  END smp_data[19]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 945.39 0.5 945.69 ;
    END
  END smp_data[1]
  PIN smp_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1111.99 0.5 1112.29 ;
    END
  END smp_data[20]
  PIN smp_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1120.15 0.5 1120.45 ;
    END
  END smp_data[21]
  PIN smp_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1128.31 0.5 1128.61 ;
    END
  END smp_data[22]
  PIN smp_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1137.15 0.5 1137.45 ;
    END
  END smp_data[23]
  PIN smp_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1145.31 0.5 1145.61 ;
    END
  END smp_data[24]
  PIN smp_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1153.47 0.5 1153.77 ;
    END
  END smp_data[25]
  PIN smp_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1161.63 0.5 1161.93 ;
    END
  END smp_data[26]
  PIN smp_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1169.79 0.5 1170.09 ;
    END
  END smp_data[27]
  PIN smp_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1178.63 0.5 1178.93 ;
    END
  END smp_data[28]
  PIN smp_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1186.79 0.5 1187.09 ;
    END
  END smp_data[29]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 954.23 0.5 954.53 ;
    END
  END smp_data[2]
  PIN smp_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1194.95 0.5 1195.25 ;
    END
  END smp_data[30]
  PIN smp_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1203.11 0.5 1203.41 ;
    END
  END smp_data[31]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 962.39 0.5 962.69 ;
    END
  END smp_data[3]
  PIN smp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 970.55 0.5 970.85 ;
    END
  END smp_data[4]
  PIN smp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 978.71 0.5 979.01 ;
    END
  END smp_data[5]
  PIN smp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 986.87 0.5 987.17 ;
    END
  END smp_data[6]
  PIN smp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 995.71 0.5 996.01 ;
    END
  END smp_data[7]
  PIN smp_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1003.87 0.5 1004.17 ;
    END
  END smp_data[8]
  PIN smp_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1012.03 0.5 1012.33 ;
    END
  END smp_data[9]
  PIN smp_win
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  -0.5 1211.95 0.5 1212.25 ;
    END
  END smp_win
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  532.77 -0.5 533.05 0.5 ;
    END
  END test_mode
  PIN trg_dir[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1248.67 1226.5 1248.97 ;
    END
  END trg_dir[0]
  PIN trg_dir[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1253.43 1226.5 1253.73 ;
    END
  END trg_dir[1]
  PIN trg_dir[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1258.19 1226.5 1258.49 ;
    END
  END trg_dir[2]
  PIN trg_dir[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1263.63 1226.5 1263.93 ;
    END
  END trg_dir[3]
  PIN trg_dir[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1268.39 1226.5 1268.69 ;
    END
  END trg_dir[4]
  PIN trg_dir[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1273.15 1226.5 1273.45 ;
    END
  END trg_dir[5]
  PIN trg_excess[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1358.15 1226.5 1358.45 ;
    END
  END trg_excess[0]
  PIN trg_excess[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1408.47 1226.5 1408.77 ;
    END
  END trg_excess[10]
  PIN trg_excess[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1413.23 1226.5 1413.53 ;
    END
  END trg_excess[11]
  PIN trg_excess[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1418.67 1226.5 1418.97 ;
    END
  END trg_excess[12]
  PIN trg_excess[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1423.43 1226.5 1423.73 ;
    END
  END trg_excess[13]
  PIN trg_excess[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1428.19 1226.5 1428.49 ;
    END
  END trg_excess[14]
  PIN trg_excess[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1433.63 1226.5 1433.93 ;
    END
  END trg_excess[15]
  PIN trg_excess[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1438.39 1226.5 1438.69 ;
    END
  END trg_excess[16]
  PIN trg_excess[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1443.15 1226.5 1443.45 ;
    END
  END trg_excess[17]
  PIN trg_excess[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1363.59 1226.5 1363.89 ;
    END
  END trg_excess[1]
  PIN trg_excess[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1368.35 1226.5 1368.65 ;
    END
  END trg_excess[2]
  PIN trg_excess[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1373.11 1226.5 1373.41 ;
    END
  END trg_excess[3]
  PIN trg_excess[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1378.55 1226.5 1378.85 ;
    END
  END trg_excess[4]
  PIN trg_excess[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1383.31 1226.5 1383.61 ;
    END
  END trg_excess[5]
  PIN trg_excess[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1388.07 1226.5 1388.37 ;
    END
  END trg_excess[6]
  PIN trg_excess[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1393.51 1226.5 1393.81 ;
    END
  END trg_excess[7]
  PIN trg_excess[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1398.27 1226.5 1398.57 ;
    END
  END trg_excess[8]
  PIN trg_excess[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1403.03 1226.5 1403.33 ;
    END
  END trg_excess[9]
  PIN trg_fire
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1243.23 1226.5 1243.53 ;
    END
  END trg_fire
  PIN trg_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1238.47 1226.5 1238.77 ;
    END
  END trg_valid
  PIN trg_window[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1278.59 1226.5 1278.89 ;
    END
  END trg_window[0]
  PIN trg_window[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1328.23 1226.5 1328.53 ;
    END
  END trg_window[10]
  PIN trg_window[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1333.67 1226.5 1333.97 ;
    END
  END trg_window[11]
  PIN trg_window[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1338.43 1226.5 1338.73 ;
    END
  END trg_window[12]
  PIN trg_window[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1343.19 1226.5 1343.49 ;
    END
  END trg_window[13]
  PIN trg_window[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1348.63 1226.5 1348.93 ;
    END
  END trg_window[14]
  PIN trg_window[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1353.39 1226.5 1353.69 ;
    END
  END trg_window[15]
  PIN trg_window[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1283.35 1226.5 1283.65 ;
    END
  END trg_window[1]
  PIN trg_window[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1288.11 1226.5 1288.41 ;
    END
  END trg_window[2]
  PIN trg_window[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1293.55 1226.5 1293.85 ;
    END
  END trg_window[3]
  PIN trg_window[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1298.31 1226.5 1298.61 ;
    END
  END trg_window[4]
  PIN trg_window[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1303.07 1226.5 1303.37 ;
    END
  END trg_window[5]
  PIN trg_window[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1308.51 1226.5 1308.81 ;
    END
  END trg_window[6]
  PIN trg_window[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1313.27 1226.5 1313.57 ;
    END
  END trg_window[7]
  PIN trg_window[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1318.03 1226.5 1318.33 ;
    END
  END trg_window[8]
  PIN trg_window[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1225.5 1323.47 1226.5 1323.77 ;
    END
  END trg_window[9]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  5.52 2439.04 1224.4 2440.64 ;
        RECT  5.52 2411.84 1224.4 2413.44 ;
        RECT  5.52 2384.64 1224.4 2386.24 ;
        RECT  5.52 2357.44 1224.4 2359.04 ;
        RECT  5.52 2330.24 1224.4 2331.84 ;
        RECT  5.52 2303.04 1224.4 2304.64 ;
        RECT  5.52 2275.84 1224.4 2277.44 ;
        RECT  5.52 2248.64 1224.4 2250.24 ;
        RECT  5.52 2221.44 1224.4 2223.04 ;
        RECT  5.52 2194.24 1224.4 2195.84 ;
        RECT  5.52 2167.04 1224.4 2168.64 ;
        RECT  5.52 2139.84 1224.4 2141.44 ;
        RECT  5.52 2112.64 1224.4 2114.24 ;
        RECT  5.52 2085.44 1224.4 2087.04 ;
        RECT  5.52 2058.24 1224.4 2059.84 ;
        RECT  5.52 2031.04 1224.4 2032.64 ;
        RECT  5.52 2003.84 1224.4 2005.44 ;
        RECT  5.52 1976.64 1224.4 1978.24 ;
        RECT  5.52 1949.44 1224.4 1951.04 ;
        RECT  5.52 1922.24 1224.4 1923.84 ;
        RECT  5.52 1895.04 1224.4 1896.64 ;
        RECT  5.52 1867.84 1224.4 1869.44 ;
        RECT  5.52 1840.64 1224.4 1842.24 ;
        RECT  5.52 1813.44 1224.4 1815.04 ;
        RECT  5.52 1786.24 1224.4 1787.84 ;
        RECT  5.52 1759.04 1224.4 1760.64 ;
        RECT  5.52 1731.84 1224.4 1733.44 ;
        RECT  5.52 1704.64 1224.4 1706.24 ;
        RECT  5.52 1677.44 1224.4 1679.04 ;
        RECT  5.52 1650.24 1224.4 1651.84 ;
        RECT  5.52 1623.04 1224.4 1624.64 ;
        RECT  5.52 1595.84 1224.4 1597.44 ;
        RECT  5.52 1568.64 1224.4 1570.24 ;
        RECT  5.52 1541.44 1224.4 1543.04 ;
        RECT  5.52 1514.24 1224.4 1515.84 ;
        RECT  5.52 1487.04 1224.4 1488.64 ;
        RECT  5.52 1459.84 1224.4 1461.44 ;
        RECT  5.52 1432.64 1224.4 1434.24 ;
        RECT  5.52 1405.44 1224.4 1407.04 ;
        RECT  5.52 1378.24 1224.4 1379.84 ;
        RECT  5.52 1351.04 1224.4 1352.64 ;
        RECT  5.52 1323.84 1224.4 1325.44 ;
        RECT  5.52 1296.64 1224.4 1298.24 ;
        RECT  5.52 1269.44 1224.4 1271.04 ;
        RECT  5.52 1242.24 1224.4 1243.84 ;
        RECT  5.52 1215.04 2446.28 1216.64 ;
        RECT  5.52 1187.84 2446.28 1189.44 ;
        RECT  5.52 1160.64 2446.28 1162.24 ;
        RECT  5.52 1133.44 2446.28 1135.04 ;
        RECT  5.52 1106.24 2446.28 1107.84 ;
        RECT  5.52 1079.04 2446.28 1080.64 ;
        RECT  5.52 1051.84 2446.28 1053.44 ;
        RECT  5.52 1024.64 2446.28 1026.24 ;
        RECT  5.52 997.44 2446.28 999.04 ;
        RECT  5.52 970.24 2446.28 971.84 ;
        RECT  5.52 943.04 2446.28 944.64 ;
        RECT  5.52 915.84 2446.28 917.44 ;
        RECT  5.52 888.64 2446.28 890.24 ;
        RECT  5.52 861.44 2446.28 863.04 ;
        RECT  5.52 834.24 2446.28 835.84 ;
        RECT  5.52 807.04 2446.28 808.64 ;
        RECT  5.52 779.84 2446.28 781.44 ;
        RECT  5.52 752.64 2446.28 754.24 ;
        RECT  5.52 725.44 2446.28 727.04 ;
        RECT  5.52 698.24 2446.28 699.84 ;
        RECT  5.52 671.04 2446.28 672.64 ;
        RECT  5.52 643.84 2446.28 645.44 ;
        RECT  5.52 616.64 2446.28 618.24 ;
        RECT  5.52 589.44 2446.28 591.04 ;
        RECT  5.52 562.24 2446.28 563.84 ;
        RECT  5.52 535.04 2446.28 536.64 ;
        RECT  5.52 507.84 2446.28 509.44 ;
        RECT  5.52 480.64 2446.28 482.24 ;
        RECT  5.52 453.44 2446.28 455.04 ;
        RECT  5.52 426.24 2446.28 427.84 ;
        RECT  5.52 399.04 2446.28 400.64 ;
        RECT  5.52 371.84 2446.28 373.44 ;
        RECT  5.52 344.64 2446.28 346.24 ;
        RECT  5.52 317.44 2446.28 319.04 ;
        RECT  5.52 290.24 2446.28 291.84 ;
        RECT  5.52 263.04 2446.28 264.64 ;
        RECT  5.52 235.84 2446.28 237.44 ;
        RECT  5.52 208.64 2446.28 210.24 ;
        RECT  5.52 181.44 2446.28 183.04 ;
        RECT  5.52 154.24 2446.28 155.84 ;
        RECT  5.52 127.04 2446.28 128.64 ;
        RECT  5.52 99.84 2446.28 101.44 ;
        RECT  5.52 72.64 2446.28 74.24 ;
        RECT  5.52 45.44 2446.28 47.04 ;
        RECT  5.52 18.24 2446.28 19.84 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  5.52 2425.44 1224.4 2427.04 ;
        RECT  5.52 2398.24 1224.4 2399.84 ;
        RECT  5.52 2371.04 1224.4 2372.64 ;
        RECT  5.52 2343.84 1224.4 2345.44 ;
        RECT  5.52 2316.64 1224.4 2318.24 ;
        RECT  5.52 2289.44 1224.4 2291.04 ;
        RECT  5.52 2262.24 1224.4 2263.84 ;
        RECT  5.52 2235.04 1224.4 2236.64 ;
        RECT  5.52 2207.84 1224.4 2209.44 ;
        RECT  5.52 2180.64 1224.4 2182.24 ;
        RECT  5.52 2153.44 1224.4 2155.04 ;
        RECT  5.52 2126.24 1224.4 2127.84 ;
        RECT  5.52 2099.04 1224.4 2100.64 ;
        RECT  5.52 2071.84 1224.4 2073.44 ;
        RECT  5.52 2044.64 1224.4 2046.24 ;
        RECT  5.52 2017.44 1224.4 2019.04 ;
        RECT  5.52 1990.24 1224.4 1991.84 ;
        RECT  5.52 1963.04 1224.4 1964.64 ;
        RECT  5.52 1935.84 1224.4 1937.44 ;
        RECT  5.52 1908.64 1224.4 1910.24 ;
        RECT  5.52 1881.44 1224.4 1883.04 ;
        RECT  5.52 1854.24 1224.4 1855.84 ;
        RECT  5.52 1827.04 1224.4 1828.64 ;
        RECT  5.52 1799.84 1224.4 1801.44 ;
        RECT  5.52 1772.64 1224.4 1774.24 ;
        RECT  5.52 1745.44 1224.4 1747.04 ;
        RECT  5.52 1718.24 1224.4 1719.84 ;
        RECT  5.52 1691.04 1224.4 1692.64 ;
        RECT  5.52 1663.84 1224.4 1665.44 ;
        RECT  5.52 1636.64 1224.4 1638.24 ;
        RECT  5.52 1609.44 1224.4 1611.04 ;
        RECT  5.52 1582.24 1224.4 1583.84 ;
        RECT  5.52 1555.04 1224.4 1556.64 ;
        RECT  5.52 1527.84 1224.4 1529.44 ;
        RECT  5.52 1500.64 1224.4 1502.24 ;
        RECT  5.52 1473.44 1224.4 1475.04 ;
        RECT  5.52 1446.24 1224.4 1447.84 ;
        RECT  5.52 1419.04 1224.4 1420.64 ;
        RECT  5.52 1391.84 1224.4 1393.44 ;
        RECT  5.52 1364.64 1224.4 1366.24 ;
        RECT  5.52 1337.44 1224.4 1339.04 ;
        RECT  5.52 1310.24 1224.4 1311.84 ;
        RECT  5.52 1283.04 1224.4 1284.64 ;
        RECT  5.52 1255.84 1224.4 1257.44 ;
        RECT  5.52 1228.64 1224.4 1230.24 ;
        RECT  5.52 1201.44 2446.28 1203.04 ;
        RECT  5.52 1174.24 2446.28 1175.84 ;
        RECT  5.52 1147.04 2446.28 1148.64 ;
        RECT  5.52 1119.84 2446.28 1121.44 ;
        RECT  5.52 1092.64 2446.28 1094.24 ;
        RECT  5.52 1065.44 2446.28 1067.04 ;
        RECT  5.52 1038.24 2446.28 1039.84 ;
        RECT  5.52 1011.04 2446.28 1012.64 ;
        RECT  5.52 983.84 2446.28 985.44 ;
        RECT  5.52 956.64 2446.28 958.24 ;
        RECT  5.52 929.44 2446.28 931.04 ;
        RECT  5.52 902.24 2446.28 903.84 ;
        RECT  5.52 875.04 2446.28 876.64 ;
        RECT  5.52 847.84 2446.28 849.44 ;
        RECT  5.52 820.64 2446.28 822.24 ;
        RECT  5.52 793.44 2446.28 795.04 ;
        RECT  5.52 766.24 2446.28 767.84 ;
        RECT  5.52 739.04 2446.28 740.64 ;
        RECT  5.52 711.84 2446.28 713.44 ;
        RECT  5.52 684.64 2446.28 686.24 ;
        RECT  5.52 657.44 2446.28 659.04 ;
        RECT  5.52 630.24 2446.28 631.84 ;
        RECT  5.52 603.04 2446.28 604.64 ;
        RECT  5.52 575.84 2446.28 577.44 ;
        RECT  5.52 548.64 2446.28 550.24 ;
        RECT  5.52 521.44 2446.28 523.04 ;
        RECT  5.52 494.24 2446.28 495.84 ;
        RECT  5.52 467.04 2446.28 468.64 ;
        RECT  5.52 439.84 2446.28 441.44 ;
        RECT  5.52 412.64 2446.28 414.24 ;
        RECT  5.52 385.44 2446.28 387.04 ;
        RECT  5.52 358.24 2446.28 359.84 ;
        RECT  5.52 331.04 2446.28 332.64 ;
        RECT  5.52 303.84 2446.28 305.44 ;
        RECT  5.52 276.64 2446.28 278.24 ;
        RECT  5.52 249.44 2446.28 251.04 ;
        RECT  5.52 222.24 2446.28 223.84 ;
        RECT  5.52 195.04 2446.28 196.64 ;
        RECT  5.52 167.84 2446.28 169.44 ;
        RECT  5.52 140.64 2446.28 142.24 ;
        RECT  5.52 113.44 2446.28 115.04 ;
        RECT  5.52 86.24 2446.28 87.84 ;
        RECT  5.52 59.04 2446.28 60.64 ;
        RECT  5.52 31.84 2446.28 33.44 ;
    END
  END VDD
  OBS
    LAYER nwell ;
     RECT 0 0 1226 1226 ;
     RECT 1226 0 2452 1226 ;
     RECT 0 1226 1226 2452 ;
    LAYER pwell ;
     RECT 0 0 1226 1226 ;
     RECT 1226 0 2452 1226 ;
     RECT 0 1226 1226 2452 ;
    LAYER li1 ;
     RECT 0 0 1226 1226 ;
     RECT 1226 0 2452 1226 ;
     RECT 0 1226 1226 2452 ;
    LAYER met1 ;
     RECT 0 0 1226 1226 ;
     RECT 1226 0 2452 1226 ;
     RECT 0 1226 1226 2452 ;
    LAYER met2 ;
     RECT 0 0 1226 1226 ;
     RECT 1226 0 2452 1226 ;
     RECT 0 1226 1226 2452 ;
    LAYER met3 ;
     RECT 0 0 1226 1226 ;
     RECT 1226 0 2452 1226 ;
     RECT 0 1226 1226 2452 ;
    LAYER met4 ;
     RECT 0 0 1226 1226 ;
     RECT 1226 0 2452 1226 ;
     RECT 0 1226 1226 2452 ;
    LAYER met5 ;
     RECT 0 0 1226 1226 ;
     RECT 1226 0 2452 1226 ;
     RECT 0 1226 1226 2452 ;
  END
END xcorr_top
END LIBRARY
