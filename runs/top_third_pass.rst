Third layout of the top
=======================

The top was laid out again on the RTL frozen at ``ca25cf6`` and the tile's
third-pass views, with the flow of commit ``f7ebb9d``: a buffer beside each
tile clock pin, the groups balanced at the tree and again on global routes
after the antenna diodes, repair after the diodes, and the flow's hold check
between ``clk`` and ``ring_clk`` kept for shift (record "Top closure flow").
The flow ran at 6 and 8 threads: 11 minutes to global routing, 27 minutes of
detailed routing, 37 minutes from global routing to GDS.

At global routing it had no overflow, setup +0.104 ns and hold +0.030 ns.
Detailed routing ended with no violation. Sign-off run ``top_s8`` (DRC still
running when this landed) then found::

   slack setup/func/slow_1p08V_125C fail -1.2176 ns, u_row_ctrl.row_out_sync$_DFF_PN0_/Q to g_bank[15].u_feeder.bank_men$_DFF_PN0_/D; 148 of 8545 endpoints miss
   slack hold/func/slow_1p08V_125C fail -0.24014 ns, u_ring_core.acc_pending_wdata[13]$_DFFE_PN0P_/Q to u_ring_core.acc_rdata[21]$_DFFE_PP_/SCD; 6 of 8513 endpoints miss
   clocks slew/func/typ_1p20V_25C fail 283.04 ps (at most 150), u_ring_ctrl.u_core_ready_sync.sync_stage1$_DFF_PN0_/CLK; 1 of 3444 pins over

The read-data select of the second layout is gone from the setup report: the
stages above the tiles leave every path into ``acc_rdata`` with margin. The
new worst paths start in the west strip and end in the feeders across the
die. The path above launches at 4.46 ns and captures at 3.57 ns, so the west
strip is clocked 0.9 ns after strip A on the routed parasitics, while at the
tree they were balanced to 40 ps. Its data also passes two hold delay cells
at the driver of the row-sync net (1.9 ns at slow), put in by hold repair at
global routing, where the net's hold toward tile 0 was short.

.. list-table:: Second and third layouts (sign-off runs 2 and ``top_s8``; own checks at slow)
   :header-rows: 1

   * - Figure
     - Second layout
     - Third layout
   * - setup, func slow
     - -1.082 ns, 34 endpoints
     - -1.218 ns, 148 endpoints
   * - hold
     - -0.102 ns func, -0.463 ns shift
     - -0.240 ns, both modes
   * - port skew
     - 0.764 ns
     - met
   * - slew, capacitance, fanout pins over
     - 25, 7, 0
     - 6, 7, 1
   * - clock skew over core registers
     - 1.132 ns
     - 0.896 ns
   * - tile clk pins, spread
     - 0.141 ns
     - 0.270 ns
   * - SRAM clock pins from their tile's pin
     - up to 0.479 ns
     - up to 0.237 ns
   * - model against flat, pins over 100 ps
     - 2,804 of 6,352, median +0.1 ns
     - 2,426 of 6,352, median +0.002 ns
   * - flat timing, setup and hold
     - -0.497 and -0.524 ns
     - -0.898 and -0.296 ns
   * - DRC
     - one M2.d shape before the deck was stopped
     - no marker in the five parts that ended (back end, front end, wells, three of six extra parts)

The ECO stage, which balances the groups again on extracted parasitics,
fixed hold and most of the setup misses on this layout, but its full reroute
is not clean (record "Top closure flow"). On this layout the scan flush
passed through all 8 chains of the top (1,832 shift cycles), and the
channel (29.76 um), tile clock (insertion 1.263 ns, skew 0.208 ns), hold
buffer (0.12%) and TopMetal2 checks passed. The DRC deck had not run to its
end when this landed.
