# ----------------------------------------------------------------------
# arosa_chip.lef
# Abstract of the routed chip
# Written by make handoff with flow/handoff_lef.tcl
# ----------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO arosa_chip
  FOREIGN arosa_chip 0 0 ;
  CLASS BLOCK ;
  SIZE 2700 BY 2700 ;
  PIN bist_bank[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  853 70 923 140 ;
    END
  END bist_bank[0]
  PIN bist_bank[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  1005 70 1075 140 ;
    END
  END bist_bank[1]
  PIN bist_bank[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  1157 70 1227 140 ;
    END
  END bist_bank[2]
  PIN bist_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  549 70 619 140 ;
    END
  END bist_done
  PIN bist_fail
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  701 70 771 140 ;
    END
  END bist_fail
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  1461 70 1531 140 ;
    END
  END core_clk
  PIN host_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2560 1311 2630 1381 ;
    END
  END host_clk
  PIN host_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2560 1475 2630 1545 ;
    END
  END host_rx_data[0]
  PIN host_rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2560 1557 2630 1627 ;
    END
  END host_rx_data[1]
  PIN host_rx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2560 1639 2630 1709 ;
    END
  END host_rx_data[2]
  PIN host_rx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2560 1721 2630 1791 ;
    END
  END host_rx_data[3]
  PIN host_rx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2560 1803 2630 1873 ;
    END
  END host_rx_data[4]
  PIN host_rx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2560 1885 2630 1955 ;
    END
  END host_rx_data[5]
  PIN host_rx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2560 1967 2630 2037 ;
    END
  END host_rx_data[6]
  PIN host_rx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2560 2049 2630 2119 ;
    END
  END host_rx_data[7]
  PIN host_rx_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2560 2213 2630 2283 ;
    END
  END host_rx_ready
  PIN host_rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2560 2131 2630 2201 ;
    END
  END host_rx_valid
  PIN host_tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2560 573 2630 643 ;
    END
  END host_tx_data[0]
  PIN host_tx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2560 655 2630 725 ;
    END
  END host_tx_data[1]
  PIN host_tx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2560 737 2630 807 ;
    END
  END host_tx_data[2]
  PIN host_tx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2560 819 2630 889 ;
    END
  END host_tx_data[3]
  PIN host_tx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2560 901 2630 971 ;
    END
  END host_tx_data[4]
  PIN host_tx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2560 983 2630 1053 ;
    END
  END host_tx_data[5]
  PIN host_tx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2560 1065 2630 1135 ;
    END
  END host_tx_data[6]
  PIN host_tx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2560 1147 2630 1217 ;
    END
  END host_tx_data[7]
  PIN host_tx_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2560 409 2630 479 ;
    END
  END host_tx_ready
  PIN host_tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2560 491 2630 561 ;
    END
  END host_tx_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  1765 70 1835 140 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2069 70 2139 140 ;
    END
  END scan_en
  PIN smp_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 1253 140 1323 ;
    END
  END smp_clk
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 469 140 539 ;
    END
  END smp_data[0]
  PIN smp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 2037 140 2107 ;
    END
  END smp_data[10]
  PIN smp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 2149 140 2219 ;
    END
  END smp_data[11]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 581 140 651 ;
    END
  END smp_data[1]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 693 140 763 ;
    END
  END smp_data[2]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 805 140 875 ;
    END
  END smp_data[3]
  PIN smp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 917 140 987 ;
    END
  END smp_data[4]
  PIN smp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 1029 140 1099 ;
    END
  END smp_data[5]
  PIN smp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 1589 140 1659 ;
    END
  END smp_data[6]
  PIN smp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 1701 140 1771 ;
    END
  END smp_data[7]
  PIN smp_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 1813 140 1883 ;
    END
  END smp_data[8]
  PIN smp_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 1925 140 1995 ;
    END
  END smp_data[9]
  PIN smp_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 1365 140 1435 ;
    END
  END smp_frame
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  1917 70 1987 140 ;
    END
  END test_mode
  PIN IOVSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 357 140 427 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  673 2560 743 2630 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2560 327 2630 397 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  397 70 467 140 ;
    END
  END IOVSS
  PIN VSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1141 140 1211 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1101 2560 1171 2630 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2560 1229 2630 1299 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1309 70 1379 140 ;
    END
  END VSS
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1477 140 1547 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1529 2560 1599 2630 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2560 1393 2630 1463 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1613 70 1683 140 ;
    END
  END VDD
  PIN IOVDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2261 140 2331 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1957 2560 2027 2630 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2560 2295 2630 2365 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2221 70 2291 140 ;
    END
  END IOVDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2700 2700 ;
    LAYER Metal2 ;
     RECT  0 0 2700 2700 ;
    LAYER Metal3 ;
     RECT  0 0 2700 2700 ;
    LAYER Metal4 ;
     RECT  0 0 2700 2700 ;
    LAYER Metal5 ;
     RECT  70 70 2630 2700 ;
    LAYER TopMetal1 ;
     RECT  0 0 2700 2700 ;
    LAYER TopMetal2 ;
     RECT  0 0 2700 2700 ;
  END
END arosa_chip
END LIBRARY
