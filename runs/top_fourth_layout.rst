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

Setup repair by sizing
----------------------

The ECO's log shows what its setup repair did with the 4 ps path. It found
it at -0.117 ns on the routed layout and fixed it with one pin swap, which
it counted at +0.104 ns at least, where the next endpoint stopped the
report::

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -0.117 | ... | g_bank\[9\].u_feeder.bank_din\[8\]...
   2* | 0 | 0 | 0 | 0 | 1 | +0.0% |  0.104 | ... | u_tile2/col_valid
   [INFO RSZ-0043] Swapped pins on 1 instances.

The swap was on ``_13886_``, and it moved both of its input nets, one of
them the five-load net from ``place7544`` that runs 1,200 um along strip A.
Both were routed again, and after routing the swap had given 0.113 ns, half
its estimate. The same stage with ``-skip_pin_swap`` sized up the inverter
at the head of the path instead (``_13057_``, ``sg13g2_inv_1`` to
``sg13g2_inv_2``, 850 um of wire behind it), and the path came out at
+0.427 ns::

   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO FLW-0991] ECO: 108 new or resized cells, 214 nets to route again.

The stage now swaps no pins. A trial variant on 7 threads (``ecoA``,
sign-off timing run ``top_s17A_t``) and ``make cadc_top-eco`` on 8 threads
gave the same database, byte for byte.

.. list-table:: Fourth layout, ECO with a pin swap and with sizing
   :header-rows: 1

   * - Figure
     - Pin swap (``top_s15_t``)
     - Sizing (``top_s17A_t``)
   * - setup, slow
     - -0.004 ns, ``bank_din[8]`` of bank 9
     - +0.060 ns, ``col_valid`` into ``u_tile2``
   * - ``bank_din[8]`` of bank 9, slow
     - -0.004 ns
     - +0.427 ns
   * - hold, fast
     - +0.023 ns
     - +0.023 ns
   * - slew, capacitance and fanout
     - clean
     - clean

A second variant kept the pin swap and estimated the nets that repair
touches from their global routes, after a global route of the whole layout.
Repair stopped at once on RSZ-0074, since the global route of net
``_06282_`` reached only one of its two pins, so the variant gave no result
and was left.

What was not run
----------------

DRC was not run on the fourth layout, since the deck takes two hours, and
the fifth layout then took its place (record "Fifth layout of the top"). A second ECO round for the 4 ps was not tried, because one
such round on the third layout went to -1.580 ns. The own checks were not
run on ``eco5``.
