Fourth layout of the top
========================

The fourth layout is the top's flow at ``d4ed515``: the tile views with
derated setup and hold values, and a buffer beside every tile input that a
far or slow net reaches (``tile_inputs.tcl``). ``make cadc_top-eco`` built it
from synthesis through the ECO stage in 50 minutes on 8 threads, with the
tile's sign-off and DRC runs beside it. Detailed routing ended with no
violation after 1,282 s.

The buffers took the slow edges off the tile pins, and with them most of what
the ECO had to mend on the third layout. On the routed layout the ECO found
no slew or capacitance violation (two fanout ones), put in 91 hold fixes and
touched 107 cells and 212 nets::

   == Routed layout          worst slack max -0.332   min -0.100
   [INFO RSZ-0046] Found 91 endpoints with hold violations.
   [INFO FLW-0991] ECO: 107 new or resized cells, 212 nets to route again.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Sign-off without DRC (``top_s15_t``) passed placement, routing, antennas,
LVS, parasitics, corners, clocks and the electrical limits. Setup missed by
4 ps on one endpoint, the same die-crossing access path as before::

   u_ring_core.acc_pending_wdata[8]$_DFFE_PN0P_/Q   4.745
   _13057_/Y (sg13g2_inv_1)      237 fF   1.074   5.819
   place7544/X (sg13g2_buf_2)    293 fF   0.878   7.437
   _13886_/Y (sg13g2_o21ai_1)    131 fF   1.851   9.288
   g_bank[9].u_feeder.bank_din[8]$_SDFFCE_PP0N_/D  10.523   slack -0.004

The small gates on this net were sized on the ECO's estimate, and the
extraction found more wire behind them.

.. list-table:: Top, third and fourth layouts after the ECO stage
   :header-rows: 1

   * - Figure
     - Third layout (``top_s14``)
     - Fourth layout (``top_s15_t``)
   * - setup, slow
     - +0.055 ns
     - -0.004 ns, 1 endpoint
   * - hold, fast
     - -0.032 ns, 3 endpoints
     - +0.023 ns
   * - slew and capacitance pins over
     - 1 and 6
     - 0 and 0
   * - LVS, routing, antennas, clocks
     - clean
     - clean
   * - cell area
     - 417,503 um2
     - 419,440 um2

The same stage with both repair margins at 0.1 ns instead of 0.03
(``CADC_ECO_MARGIN=0.1``, variant ``eco5``, sign-off run ``top_s16_t``)
put in hold fixes at 165 endpoints and touched 181 cells and 360 nets. Setup
came out at +0.004 ns and hold at +0.049 ns, but two pins of one rerouted
net went over the slew limit (3.094 ns at ``_15684_/A`` against 2.507 ns).
So each margin leaves one miss, and the committed stage keeps 0.03.

What was not run
----------------

DRC was not run on the fourth layout, since the deck takes two hours. A
second ECO round for the 4 ps was not tried, because one such round on the
third layout went to -1.580 ns. The own checks were not run on ``eco5``.
