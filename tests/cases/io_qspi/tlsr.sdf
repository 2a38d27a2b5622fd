(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_CCU2C_S0_COUT_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_LUT4_D_Z_LUT4_Z/F u_qspi.req_addr_TRELLIS_FF_Q_14/DI (98:108:118) (98:108:118))
        (INTERCONNECT QSPI_CS_N\$tr_io/O u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_CCU2C_S0_COUT_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_B1_TRELLIS_FF_Q/LSR (2674:2806:2938) (2674:2806:2938))
        (INTERCONNECT QSPI_CS_N\$tr_io/O u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_TRELLIS_FF_Q/LSR (2636:2755:2874) (2636:2755:2874))
        (INTERCONNECT QSPI_CS_N\$tr_io/O QSPI_IO\[0\]\$tr_io\$IOL/LSR (624:652:680) (624:652:680))
        (INTERCONNECT QSPI_CS_N\$tr_io/O QSPI_IO\[1\]\$tr_io\$IOL/LSR (624:652:681) (624:652:681))
        (INTERCONNECT QSPI_CS_N\$tr_io/O QSPI_IO\[2\]\$tr_io\$IOL/LSR (3654:3781:3909) (3654:3781:3909))
        (INTERCONNECT QSPI_CS_N\$tr_io/O QSPI_IO\[3\]\$tr_io\$IOL/LSR (3654:3781:3909) (3654:3781:3909))
        (INTERCONNECT u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_CCU2C_S0_COUT_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_C/F u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_CCU2C_S0_COUT_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_LUT4_D_Z_LUT4_Z_13/D (147:234:322) (147:234:322))
        (INTERCONNECT u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q_CE_LUT4_Z_1_D_LUT4_C_Z_LUT4_Z_22/F u_qspi.shift_TRELLIS_FF_Q_29/DI (98:108:118) (98:108:118))
        (INTERCONNECT u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q_CE_LUT4_Z_1_D_LUT4_C_Z_LUT4_Z_2/F u_qspi.shift_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q_CE_LUT4_Z_1_D_LUT4_C_Z_LUT4_Z_1/F u_qspi.shift_TRELLIS_FF_Q_1/DI (98:108:118) (98:108:118))
        (INTERCONNECT u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q_CE_LUT4_Z_1_D_LUT4_C/F u_qspi.shift_TRELLIS_FF_Q_30/DI (98:108:118) (98:108:118))
        (INTERCONNECT u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_CCU2C_S0_COUT_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_LUT4_D_Z_LUT4_Z_13/F u_qspi.req_addr_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_CCU2C_S0_COUT_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_B_Z_LUT4_Z_2/F u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_C_Z_LUT4_Z_1_D_LUT4_C_Z_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT QSPI_IO\[2\]\$tr_io/O u_qspi.address_high_TRELLIS_FF_Q_7/M (2596:2731:2867) (2596:2731:2867))
        (INTERCONNECT QSPI_IO\[2\]\$tr_io/O u_qspi.command_TRELLIS_FF_Q_2/M (2079:2179:2279) (2079:2179:2279))
        (INTERCONNECT QSPI_IO\[2\]\$tr_io/O u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q_CE_LUT4_Z_1_D_LUT4_C_Z_LUT4_Z_2/A (2521:2663:2805) (2521:2663:2805))
        (INTERCONNECT QSPI_IO\[2\]\$tr_io/O u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_CCU2C_S0_COUT_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_B_Z_LUT4_Z_2/B (2715:2887:3059) (2715:2887:3059))
        (INTERCONNECT QSPI_IO\[2\]\$tr_io/O u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_CCU2C_S0_COUT_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_LUT4_D_Z_LUT4_Z/B (2533:2733:2934) (2533:2733:2934))
        (INTERCONNECT QSPI_IO\[2\]\$tr_io/O u_qspi.req_data_TRELLIS_FF_Q_1/M (2425:2547:2670) (2425:2547:2670))
        (INTERCONNECT QSPI_IO\[1\]\$tr_io/O u_qspi.address_high_TRELLIS_FF_Q/M (2465:2579:2693) (2465:2579:2693))
        (INTERCONNECT QSPI_IO\[1\]\$tr_io/O u_qspi.command_TRELLIS_FF_Q_1/M (2552:2684:2816) (2552:2684:2816))
        (INTERCONNECT QSPI_IO\[1\]\$tr_io/O u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q_CE_LUT4_Z_1_D_LUT4_C_Z_LUT4_Z_22/A (2397:2599:2801) (2397:2599:2801))
        (INTERCONNECT QSPI_IO\[1\]\$tr_io/O u_qspi.req_data_TRELLIS_FF_Q/M (2778:2909:3041) (2778:2909:3041))
        (INTERCONNECT QSPI_IO\[0\]\$tr_io/O u_qspi.address_high_TRELLIS_FF_Q_4/M (2455:2566:2678) (2455:2566:2678))
        (INTERCONNECT QSPI_IO\[0\]\$tr_io/O u_qspi.command_TRELLIS_FF_Q_3/M (2623:2750:2877) (2623:2750:2877))
        (INTERCONNECT QSPI_IO\[0\]\$tr_io/O u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q_CE_LUT4_Z_1_D_LUT4_C/A (2455:2593:2732) (2455:2593:2732))
        (INTERCONNECT QSPI_IO\[0\]\$tr_io/O u_qspi.req_data_TRELLIS_FF_Q_31/M (2762:2897:3033) (2762:2897:3033))
        (INTERCONNECT QSPI_IO\[3\]\$tr_io/O u_qspi.address_high_TRELLIS_FF_Q_5/M (2464:2588:2713) (2464:2588:2713))
        (INTERCONNECT QSPI_IO\[3\]\$tr_io/O u_qspi.command_TRELLIS_FF_Q/M (2251:2365:2480) (2251:2365:2480))
        (INTERCONNECT QSPI_IO\[3\]\$tr_io/O u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q_CE_LUT4_Z_1_D_LUT4_C_Z_LUT4_Z_1/A (2517:2719:2922) (2517:2719:2922))
        (INTERCONNECT QSPI_IO\[3\]\$tr_io/O u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_CCU2C_S0_COUT_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_B_C_LUT4_Z/C (2869:3044:3220) (2869:3044:3220))
        (INTERCONNECT QSPI_IO\[3\]\$tr_io/O u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_CCU2C_S0_COUT_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_C/B (2336:2535:2735) (2336:2535:2735))
        (INTERCONNECT QSPI_IO\[3\]\$tr_io/O u_qspi.req_data_TRELLIS_FF_Q_2/M (2312:2429:2546) (2312:2429:2546))
        (INTERCONNECT u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_CCU2C_S0_COUT_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_B/F u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_CCU2C_S0_COUT_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_C_Z_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_CCU2C_S0_COUT_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_B_C_LUT4_Z/F u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_CCU2C_S0_COUT_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_B/C (147:234:322) (147:234:322))
        (INTERCONNECT u_qspi.address_high_TRELLIS_FF_Q/Q u_qspi.address_high_TRELLIS_FF_Q_1/M (263:287:311) (263:287:311))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_C_Z_LUT4_Z_1_D_LUT4_C_Z_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.shift_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.command_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.command_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.command_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.command_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.address_high_TRELLIS_FF_Q_7)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.address_high_TRELLIS_FF_Q_5)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.address_high_TRELLIS_FF_Q_4)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.address_high_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_CCU2C_S0_COUT_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_C_Z_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_CCU2C_S0_COUT_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_C)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.shift_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE QSPI_IO\[0\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE QSPI_IO\[1\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.req_data_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE QSPI_IO\[2\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.req_data_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE QSPI_IO\[3\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_CCU2C_S0_COUT_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_B_Z_LUT4_Z_2)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE QSPI_IO\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE QSPI_IO\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE QSPI_IO\[2\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE QSPI_IO\[3\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_CCU2C_S0_COUT_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_B_C_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.req_addr_TRELLIS_FF_Q_14)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_CCU2C_S0_COUT_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_B)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.req_addr_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE QSPI_CS_N\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_CCU2C_S0_COUT_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_B1_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.shift_TRELLIS_FF_Q_30)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.shift_TRELLIS_FF_Q_29)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.req_data_TRELLIS_FF_Q_31)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_CCU2C_S0_COUT_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_LUT4_D_Z_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.req_data_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_CCU2C_S0_COUT_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_LUT4_D_Z_LUT4_Z_13)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q_CE_LUT4_Z_1_D_LUT4_C_Z_LUT4_Z_22)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q_CE_LUT4_Z_1_D_LUT4_C_Z_LUT4_Z_2)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q_CE_LUT4_Z_1_D_LUT4_C_Z_LUT4_Z_1)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_qspi.driving_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q_CE_LUT4_Z_1_D_LUT4_C)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.address_high_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
)
