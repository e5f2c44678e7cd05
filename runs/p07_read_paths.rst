p07: worst paths of the AXI read path, before and after
=======================================================

The placement at SS missed by up to 71 ps on the AXI read path after the first grid change (commit 7efd700), and
by 28.9 ps at commit 24eb35a, all at ``u_regs.ack_rdata``. Two RTL changes followed: the register block copies each
request before decoding it (commit fcd3731), and the pattern table's read piece is registered beside the towers
(commit 59d3732). The placement figures below come from ``make worst-paths`` on the placed layout, the sign-off
figures from the ``slack`` check's ``timing/func/SS/setup.rpt``, which lists the five worst paths of each group.

Placement
---------

Placement before, commit 24eb35a, group ``clk``, the twenty worst ends (slack in ps)::

      -28.9  u_regs.ack_rdata[18]$_DFF_P_/D
      -17.8  u_regs.ack_rdata[5]$_DFF_P_/D
      -16.1  u_regs.ack_rdata[3]$_DFF_P_/D
      -15.6  u_regs.ack_rdata[2]$_DFF_P_/D
       -8.5  u_regs.ack_rdata[7]$_DFF_P_/D
       -7.9  u_regs.ack_rdata[27]$_SDFF_PP0_/D
       -3.2  u_regs.ack_rdata[30]$_DFF_P_/D
       -2.7  u_regs.ack_rdata[6]$_DFF_P_/D
       -0.9  u_regs.ack_rdata[9]$_DFF_P_/D
        0.7  scan_out[4]
        1.2  u_stream.state_p4[14]$_DFF_P_/D
        1.6  u_regs.ack_rdata[13]$_DFF_P_/D
        3.1  u_regs.ack_rdata[1]$_DFF_P_/D
        4.7  u_regs.ack_rdata[20]$_DFF_P_/D
        5.7  u_regs.ack_rdata[10]$_DFF_P_/D
        6.1  scan_out[1]
        8.9  u_stream.result_p4[16]$_DFF_P_/D
        9.9  u_stream.state_p4[9]$_DFF_P_/D
       10.0  u_regs.ack_rdata[12]$_DFF_P_/D
       10.5  u_stream.state_p4[13]$_DFF_P_/D

Placement before, commit 24eb35a, group ``axi_clk``, the twenty worst ends (slack in ps)::

      118.7  u_axi.s_axi_rdata[24]$_SDFF_PP0_/SI
      118.7  u_axi.s_axi_rdata[4]$_SDFF_PP0_/SI
      258.3  u_axi.g_piece[6].staged[29]$_SDFFE_PP0P_/SI
      271.5  u_axi.req_write$_SDFFE_PP0P_/D
      297.5  u_axi.req$_SDFFE_PP0P_/D
      298.6  u_axi.req_write$_SDFFE_PP0P_/SI
      304.1  u_axi.s_axi_rresp[1]$_SDFFE_PP0P_/D
      307.7  u_axi.s_axi_rvalid$_SDFFE_PP0P_/D
      307.9  u_axi.s_axi_rresp[0]$_SDFFE_PP0P_/D
      330.9  u_axi.ar_got$_SDFFE_PP0P_/D
      337.5  u_axi.write_error$_SDFFE_PP0P_/D
      340.5  u_axi.read_error$_SDFFE_PP0P_/D
      342.4  u_axi.g_piece[7].staged[2]$_SDFFE_PP0P_/SI
      344.2  u_axi.s_axi_bresp[1]$_SDFFE_PP0P_/D
      347.3  u_axi.u_gate_rdata.u_icg/ENA
      347.8  u_axi.s_axi_arready$_SDFF_PP0_/D
      348.9  u_axi.s_axi_awready$_SDFF_PP0_/D
      349.1  u_axi.s_axi_bresp[0]$_SDFFE_PP0P_/D
      350.2  u_axi.s_axi_wready$_SDFF_PP0_/D
      350.8  u_axi.aw_got$_SDFFE_PP0P_/D

Placement after, commit f722cf1 (the layout of s06), group ``clk``, the twenty worst ends (slack in ps)::

      -41.5  u_permute.tbl_rdata[6]$_DFF_P_/D
      -37.1  u_permute.tbl_rdata[22]$_DFF_P_/D
      -36.5  u_permute.tbl_rdata[16]$_DFF_P_/D
      -34.6  u_permute.tbl_rdata[2]$_DFF_P_/D
      -33.7  u_permute.tbl_rdata[4]$_DFF_P_/D
      -30.3  u_permute.tbl_rdata[5]$_DFF_P_/D
      -28.0  u_permute.tbl_rdata[0]$_DFF_P_/D
      -21.4  u_permute.tbl_rdata[17]$_DFF_P_/D
      -20.0  u_permute.tbl_rdata[7]$_DFF_P_/D
      -18.7  u_permute.tbl_rdata[20]$_DFF_P_/D
      -15.6  u_permute.tbl_rdata[3]$_DFF_P_/D
      -14.3  u_permute.tbl_rdata[10]$_DFF_P_/D
      -11.9  u_permute.tbl_rdata[9]$_DFF_P_/D
      -11.9  u_permute.tbl_rdata[18]$_DFF_P_/D
       -9.4  u_permute.tbl_rdata[14]$_DFF_P_/D
       -0.7  u_permute.tbl_rdata[31]$_DFF_P_/D
        0.9  u_permute.tbl_rdata[27]$_DFF_P_/D
        1.4  u_permute.tbl_rdata[28]$_DFF_P_/D
        7.1  u_permute.tbl_rdata[12]$_DFF_P_/D
        7.2  u_permute.tbl_rdata[21]$_DFF_P_/D

Placement after, commit f722cf1 (the layout of s06), group ``axi_clk``, the twenty worst ends (slack in ps)::

      155.8  u_axi.g_piece[0].staged[20]$_SDFFE_PP0P_/SI
      182.7  u_axi.g_piece[0].staged[23]$_SDFFE_PP0P_/SI
      186.8  u_axi.g_piece[0].staged[12]$_SDFFE_PP0P_/SI
      236.3  u_axi.g_piece[0].staged[21]$_SDFFE_PP0P_/SI
      243.6  u_axi.read_error$_SDFFE_PP0P_/D
      254.8  u_axi.g_piece[6].staged[21]$_SDFFE_PP0P_/SI
      256.6  u_axi.g_piece[6].staged[7]$_SDFFE_PP0P_/SI
      273.9  u_axi.s_axi_rresp[1]$_SDFFE_PP0P_/D
      274.9  u_axi.ar_got$_SDFFE_PP0P_/D
      281.1  u_axi.s_axi_rresp[0]$_SDFFE_PP0P_/D
      283.2  u_axi.g_piece[0].staged[16]$_SDFFE_PP0P_/SI
      287.4  u_axi.s_axi_rvalid$_SDFFE_PP0P_/D
      287.4  u_axi.req_write$_SDFFE_PP0P_/D
      293.0  u_axi.write_error$_SDFFE_PP0P_/D
      297.1  u_axi.req$_SDFFE_PP0P_/D
      302.5  u_axi.s_axi_bresp[1]$_SDFFE_PP0P_/D
      309.5  u_axi.aw_got$_SDFFE_PP0P_/D
      309.5  u_axi.w_got$_SDFFE_PP0P_/D
      312.4  u_axi.s_axi_bresp[0]$_SDFFE_PP0P_/D
      315.3  u_axi.u_gate_rdata.u_icg/ENA

At commit 24eb35a nine ``ack_rdata`` ends failed, on paths from the AXI request registers and from the pattern
read select. At f722cf1 the worst ends are the registered read piece (``u_permute.tbl_rdata``), at -41.5 ps, within
the 47 ps allowed at this stage, and no ``ack_rdata`` end is among the twenty worst.

Sign-off
--------

Functional mode at SS, the five worst paths of each group (slack in ps)::

    s05, commit 32d287c                                         s06, commit f722cf1
    axi_clk   -1.1  scan_in[7] -> u_axi.s_axi_rdata[20]          axi_clk  199.8  scan_lockup_1_3 -> u_axi.g_piece[0].staged[23]
    axi_clk   -0.6  scan_in[6] -> u_axi.req_wdata[7]             axi_clk  203.2  scan_lockup_2_5 -> u_axi.g_piece[0].staged[12]
    axi_clk    0.7  scan_in[4] -> u_axi.g_piece[1].staged[29]    axi_clk  209.9  scan_lockup_0_1 -> u_axi.g_piece[0].staged[20]
    axi_clk  156.9  scan_lockup_4_1 -> u_axi.g_piece[1]...       axi_clk  213.9  scan_lockup_4_9 -> u_axi.g_piece[0].staged[16]
    axi_clk  198.9  scan_lockup_6_5 -> u_axi.g_piece[5]...       axi_clk  219.4  scan_lockup_3_7 -> u_axi.g_piece[0].staged[21]
    clk       -0.8  scan_in[0] -> u_stream.live_copy[176]        clk       36.5  rst_n -> u_dispatch.profile_read_p1
    clk       -0.6  scan_in[3] -> u_permute...quarter[39]        clk       36.9  rst_n -> u_dispatch.context_read_p1
    clk       -0.6  scan_in[5] -> u_regs.ack_rdata[7]            clk       65.2  rst_n -> u_permute.g_macro[1] macro
    clk        0.0  scan_in[1] -> u_stream.live_copy[192]        clk       65.3  rst_n -> u_permute.g_macro[5] macro
    clk       14.0  scan_in[2] -> u_permute...quarter[32]        clk       65.7  rst_n -> u_permute.g_macro[1] macro

After repair on the routed layout, the read path no longer appears among the worst paths at sign-off in either
run. In s05 the worst paths were the scan inputs' window in functional mode, fixed in commit 4c9530b (run s05).
In s06 the worst ``clk`` paths start at ``rst_n``, with 36.5 ps in hand.
