Release 1.0.1: the set sent again after a core reset
====================================================

The locked testbench's ``core_reset`` run gained a step: it commits one set,
writes ``BLACK`` and ``DGAIN`` again without a ``COMMIT``, pulses ``rst_n``
for 4 cycles, waits for ``STATUS.core_ready`` and sends a row. The row must
use the committed set. On the RTL of release 1.0 it used the staged values,
at both forms (``i22_pre_top``, ``i22_pre_top_l4``)::

   fail run/test=core_reset,seed=6: BENCH FAIL, after: ERROR 277452.4 ns, cycle 38847:
     row 24 (index 0) group 0 lane 0: pixel 7565, expected 5364 (set 12 of 1 candidates, word 04000000)

The ring controller loaded the held transfer data (``cfg_data``) at every
transfer start. A start caused only by the core's request after its reset
(``cfg_need``) then copied the staged registers, so whatever the host had
written since its last ``COMMIT`` went into use. The held data is now
loaded only when a commit or the ring reset's defaults start the transfer
(``cfg_start & commit_wanted``), and a start on the core's request alone
sends what the register holds. The register still has no reset. It is
always loaded before it is first sent, because the pending commit comes out
of a ring reset set. No other held register of the controller has the same
fault: the access registers are loaded when a command is accepted, and the
flag clear when its own start takes the waiting bits.

With the change the bench passes 16 of 16 items at ``cadc_top``
(``i22_top``). At four lanes every run passes but ``access``, which fails
on its own stimulus check as before (``i22_top_l4``).

The tile is not touched: its synthesized netlist has the sha256 of
release 1.0. The top's netlist changes, so the top was laid out again from
synthesis with the unchanged flow, not by an ECO.

First layout: long nets across the SRAM rows
--------------------------------------------

``make signoff`` on a clean clone of ``14e8427`` rebuilt the tile to the same
netlist and sign-off figures as release 1.0 (``cadc_tile`` SIGNOFF PASS,
setup +0.142 ns, hold +0.081 ns). The top's layout was done after 2,315 s,
and its sign-off missed setup and the electrical limits::

   fail setup/func/slow_1p08V_125C: -1.0395 ns (at least 0), g_bank[11].u_feeder.state[1]$_DFFE_PN0P_/Q
     to g_bank[11].u_feeder.bank_addr[5]$_DFF_P_/D; 3 of 8546 endpoints miss, by 1.886 ns in all
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place7334/X 366.7 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 1 pins over; worst g_bank[0].u_bank.u_macro/A_CLK 0.4966 ns (at most 0.476)

We stopped that run before its DRC deck and own checks ended. Every failing
path runs through a net whose pins lie on both sides of the lower SRAM row.
A ``sg13g2_buf_1`` in strip A (``place7334``) drove 8 feeder gates, two of
them in strip B, over 367 fF. The SRAMs block Metal1 to Metal4, so such a
net crosses the row in one of the channels, and the global route of its
neighbour ``net7510`` went 830 um east to the die's east channel and back on
Metal5. Global routing had seen these routes, but its repair had judged them
with the platform's wire capacitance, and ended at +0.065 ns setup. Against
the routed layout's extraction (slow corner) the estimate was half the load
on exactly these nets:

.. list-table:: Global-route estimate against extraction, routed top of ``14e8427``
   :header-rows: 1

   * - Net
     - Estimated pF
     - Extracted pF
   * - ``net7510`` (``place7511``, buf_1)
     - 0.185
     - 0.439
   * - ``_09662_`` (nand3_1, one load across the row)
     - 0.081
     - 0.173
   * - ``net7333`` (``place7334``, buf_1)
     - 0.133
     - 0.367 (after the ECO had routed it again)

Over every net the ratio of extracted to estimated capacitance had a median
of 1.3 and a 90th percentile of 2.0 for the nets estimated at 0.06 to
0.2 pF. A least-squares fit of each net's extracted capacitance to its routed
length by layer, over the 8,861 nets longer than 50 um, gave:

.. list-table:: Wire capacitance, fF/um
   :header-rows: 1

   * - Layer
     - Platform's estimate
     - Fit to the extraction
   * - Metal2
     - 0.169
     - 0.200
   * - Metal3
     - 0.183
     - 0.190
   * - Metal4
     - 0.166
     - 0.205
   * - Metal5
     - 0.086
     - 0.210

The fitted values predict each net's extracted load with a median ratio of
1.00 (10th and 90th percentiles 0.74 and 1.20). Metal5 is where the top's
long east-west runs lie, packed side by side over the SRAMs, and the
platform's figure is less than half of what they see. Read with the fitted
values, the global-route estimate of the same database gave -1.061 ns
against the extraction's -1.215 ns before the ECO, where the platform's
values gave +0.065 ns.

The top's flow now reads the fitted values (``flow/cadc_top/wire_rc.tcl``)
in the tree, global-routing and ECO stages, for both forms. Placement keeps
the platform's. The SRAM clock pin over the slew limit hangs with banks 3,
4 and 7 on one ``sg13g2_buf_16`` that the tree's long-wire repair added,
which the same estimate had read at too little load.

Second layout: one net over its limit after the ECO
---------------------------------------------------

``make signoff`` on a clean clone of ``b643bb9``, the first with the fitted
values, repaired 496 slew violations at global routing with 483 buffers
(before, 230 with 180) and ended that stage at -0.019 ns setup on the
global routes, where the first layout had read +0.065 ns there and
-1.215 ns once routed. The routed layout then read -0.735 ns before the
ECO, and its clock groups stood up to 0.4 ns off their targets, as on the
first layout, until the ECO trimmed them. Its sign-off passed every check
that had ended when we stopped it but one, among them setup (+0.052 ns),
hold (+0.047 ns), clocks, LVS, power and drop, with flat timing at
+0.068 and +0.044 ns and the model check within 0.088 ns::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout10918/X 347.2 fF (at most 300)

``fanout10918`` is a ``sg13g2_buf_1`` in strip B whose loads lie on both
sides of the lower SRAM row. The ECO had routed its net again, and it came
back round a far channel. The SRAM clock pin that was over its slew limit
on the first layout passed.

We ran the ECO again on a copy of that layout to try a second round
(``cadc_top_ECO_ROUNDS`` = 2). It put a buffer at the driver, routed 13 nets
again and ended at -0.549 ns setup with another buffer over its limit
(380 fF), so a second round does not converge here either (run record "ECO
on the top's third layout"). The ECO now ends with a sizing pass
(``flow/cadc_top/eco_size.tcl``): each driver of a signal net still over a
limit on the ECO's own extraction gets the next size of the same cell, and
only its nets are routed again. On the same copy::

   [INFO FLW-0962] ECO sizing: fanout10918 from sg13g2_buf_1 to sg13g2_buf_2.
   [INFO FLW-0991] 5_eco_size: 1 new or resized cells, 2 nets to route again.
   == After sizing
   worst slack max -0.083
   worst slack min 0.051

with no net over a limit (the ECO's -0.083 ns is ``col_valid`` into tile 2
against the flow's own port budget; sign-off, which counts from the mean
clock arrival, passed setup at +0.052 ns on the layout before the pass).

The top's figures in ``runs/signoff.csv`` were recorded on the second
layout (``top_rec``). Its wire length is 3.5% over release 1.0's, past the
record check's 2%.

Closing run of ``359441a``: sign-off passes, the SRAM clock pins miss
---------------------------------------------------------------------

``make signoff`` on a clean clone of ``359441a`` built the same layout as
the second one up to the ECO, whose sizing pass then took ``fanout10918``
to ``sg13g2_buf_2``. The run took 5,948 s, the top's layout 2,547 s of it
and the top's DRC deck 3,386 s::

   SIGNOFF PASS cadc_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS cadc_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS flat-timing: worst setup +0.067 ns (func slow), worst hold +0.045 ns (func fast), 4 scenes
   PASS model-check: 1877 pins compared in 14968 checks, worst difference +0.088 ns at u_tile1/col_data[30] (setup func slow), limit 0.100 ns, ...
   FAIL clock-check-top: insertion 4.834 ns, skew 0.643 ns over 9698 core registers, ring -0.099 ns from the core mean in shift,
     over the limit: SRAM clock pins against their tile's

Every other own check passed: the reset check, the scan flush of both
levels, both floorplan checks (45 and 75 items), channels, hold buffers,
TopMetal2 and the SPEF comparison, and every bad case failed as it must.
The SRAM clock pins came -0.217 to +0.038 ns from their tile's pin, banks
6, 7 and 8 over the plan's 0.15 ns:

.. list-table:: SRAM clock pins against their tile's ``clk`` pin, slow corner
   :header-rows: 1

   * - Layout
     - Spread
     - Over 0.15 ns
     - Insertion
     - Core skew
   * - Release 1.0 (closing run)
     - within 0.15 ns
     - none
     - 4.474 ns
     - 0.595 ns
   * - Release 1.0.1, first layout (``14e8427``, platform's capacitance)
     - -0.452 to -0.196 ns
     - all 16
     - 4.172 ns
     - 0.714 ns (over 0.7)
   * - Release 1.0.1, closing run (``359441a``)
     - -0.217 to +0.038 ns
     - banks 6, 7, 8
     - 4.834 ns
     - 0.643 ns

Each SRAM row hangs on one clock group whose tree spreads the row's eight
pins over 0.25 ns, and the balance sets only the group's mean. The four
pins in the middle of the die (banks 6 to 9) are the earliest. The fitted
wire capacitance also changed the tree's trunk: the clock mux's output now
drives 0.386 pF to the first buffer (1.2 ns of slew), where the first
layout had that buffer beside the mux, and insertion rose from 4.17 to
4.83 ns (limit 5.1 ns). That is left as it is; clock slew at every
register pin passes (117.8 ps at typical, at most 150 ps).

Second attempt at the SRAM clock pins: a group for each SRAM (not kept)
-----------------------------------------------------------------------

``3d309e3`` gave each SRAM clock pin a clock group of its own, rooted in
the west strip with its own delay cells, so that the tree, global routing
and the ECO would set each pin against the tiles' pins instead of setting
only a row's mean. At the tree and on the global routes every SRAM pin came
within 0.05 ns of the target::

   [INFO FLW-0974] clock_root_sram_a7: 5 delay cells, mean arrival 3.580 ns against 3.609 ns.
   [INFO FLW-0974] clock_root_sram_a8: 8 delay cells, mean arrival 3.622 ns against 3.609 ns.

``make signoff`` on a clean clone of it then missed two sign-off items::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst load_slew9166/X 17 (at most 8)
   fail setup/func/slow_1p08V_125C: -0.10811 ns (at least 0), u_ring_core.acc_pending_addr[10]$_DFFE_PN0P_/Q
     to g_bank[11].u_feeder.bank_men$_DFF_PN0_/D; 1 of 8546 endpoints miss, by 0.1081 ns in all

The sixteen new roots hang on the clock mux's net beside the other groups',
and the buffer that the tree's long-wire repair put on that net drives
17 of them, where Liberty allows 8. The ECO routed 122 nets again and read
-0.506 ns, and its sizing pass took three buffers over their capacitance
limit up one size, which left the one path at -0.108 ns. The change was
reverted (``b987f8b``), so the flow is again that of ``359441a``. Of its
own checks, flat timing read -0.105 ns setup, the model check passed within
0.088 ns, and the clock check found the SRAM pins closer together but all
early::

   spread -0.378 to -0.199 ns after the tile pin
   FAIL clock-check-top: insertion 4.477 ns, skew 0.694 ns over 9698 core registers, ...

On the global routes each pin had read within 0.05 ns of its target, so the
estimate of those long single-sink nets was about 0.3 ns off the
extraction, and the ECO's trims did not take it out. Its DRC had not ended
when this record was written.

Third attempt: a buffer at each SRAM pin, with delay in hand
-------------------------------------------------------------

The four-lane top had already put a ``sg13g2_buf_8`` below each SRAM clock
pin, levelled the sixteen at the tree and on the global routes, and let
the ECO set each pin against its own tile's ``clk`` pin on short nets
(record "Four-lane top: SRAM clock pins and the early tile views"). Its
third layout left three pins 0.17 to 0.22 ns late, because their chains held
only the top cell, which the ECO leaves on the leaf wire. ``379ced7`` takes
that scheme into the release and changes three things:

* The levelling now aims 0.3 ns past the latest pin, so that every chain,
  the latest pin's too, keeps about that much delay below its top cell, and
  the ECO can move a pin earlier as well as later.
* A ``sg13g2_buf_16`` stands beside the clock mux (``clock_mux_driver``).
  The mux had driven the net to the group roots, whose first wire buffer
  stands 980 um east, and in the closing run of ``359441a`` the mux and that
  buffer took 1.57 ns of every core clock path. The reserve would otherwise
  have pushed the insertion towards its 5.1 ns limit.
* ``clock_groups::sinks_below`` leaves antenna diodes out. A diode in the
  tiles' group had pulled that group's mean 0.15 ns early.

Its ECO repairs to 0.05 ns, as the four-lane top's does, because SRAMs
level with their tiles leave the SRAM inputs' hold less room.

We built it from the tree on the placement of the closing run of
``359441a`` (``make cadc_top-eco``). At slow, in the first path of the
sign-off report, the clock now reaches the second wire buffer after
0.992 ns::

   0.0107  ^ clk (in)
   0.2151  ^ u_clock_mux.u_mux/X (sg13g2_mux2_2)       19.0 fF, slew 0.091
   0.3864  ^ clock_mux_driver/X (sg13g2_buf_16)       281.8 fF, slew 0.104
   0.7251  ^ wire9165/X (sg13g2_buf_16)
   0.9924  ^ wire9164/X (sg13g2_buf_16)

where the same point was reached after 1.859 ns before (mux output 386 fF
at 1.226 ns of slew). The mux's net is that long because the roots of the
groups of strips A and B, of the north strip, of the tiles and of both SRAM
rows, which ``clock_pre.tcl`` places in the west strip, stand near the
middle of the die once the tree is built (``clock_root_a`` at x =
1,964 um, in this layout and in that of ``359441a``). Which step moves them
was not traced. Global routing ended at -0.394 ns setup and +0.032 ns
hold on its own estimate, and the routed layout read -0.415 and -0.555 ns
before the ECO. The ECO moved each SRAM pin to within 0.077 ns of its tile's
pin on its own extraction, routed 107 nets again and ended at +0.140 ns
setup and +0.060 ns hold::

   [INFO FLW-0998] g_bank[1].u_bank.u_macro/A_CLK: 16 changes, 3.021 ns, then 3.206 ns, against u_tile0/clk 3.159 ns.
   [INFO FLW-0998] g_bank[8].u_bank.u_macro/A_CLK: 16 changes, 2.949 ns, then 3.036 ns, against u_tile2/clk 3.076 ns.

Sign-off of timing, clocks, electrical limits, placement, routing and
antennas passed on it (``a3``: setup +0.140 ns, hold +0.063 ns), and so did
the bench on its netlist, the grid, power and static drop (``a3b``). The
record check failed on the excepted endpoints (4,034 against 3,998 recorded),
so the top's figures in ``runs/signoff.csv`` were recorded again on this
layout (``top_rec3``). The top clock check passed::

   SRAM clock pins against their tile's    0.068 ns, limit 0.150 ns, pass
   PASS clock-check-top: insertion 4.522 ns, skew 0.596 ns over 9698 core registers, ring -0.111 ns from the core mean in shift

.. list-table:: Top clock check at slow, closing run of ``359441a`` against the third attempt
   :header-rows: 1

   * - Item
     - ``359441a``
     - Third attempt
   * - SRAM pins against their tile's pin
     - -0.217 to +0.038 ns
     - -0.068 to +0.048 ns
   * - clk insertion
     - 4.834 ns
     - 4.522 ns
   * - core skew
     - 0.643 ns
     - 0.596 ns
   * - tile clk pins, spread
     - 0.084 ns
     - 0.064 ns
   * - ring mean against core mean in shift
     - 0.099 ns
     - 0.111 ns

Closing run of ``b192e50``
--------------------------

``b192e50`` is ``379ced7`` with the figures recorded again. ``make signoff``
on a clean clone of it rebuilt both levels from synthesis. The top's flow
took 2,491 s from synthesis to the ECO's end, and its final database is
byte for byte the one built from the tree above. The whole run took
7,974 s, the top's DRC deck 4,692 s of it, with a CI trial and the tile's
release run beside it for part of the time::

   SIGNOFF PASS cadc_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS cadc_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS flat-timing: worst setup +0.148 ns (func slow), worst hold +0.067 ns (func fast), 4 scenes
   PASS model-check: 1877 pins compared in 14968 checks, worst difference +0.088 ns at u_tile2/col_data[30] (setup shift slow), ...
   PASS clock-check-top: insertion 4.522 ns, skew 0.596 ns over 9698 core registers, ring -0.111 ns from the core mean in shift

Every other own check passed too (the reset check, the scan flush of both
levels, both floorplan checks, channels, hold buffers, TopMetal2, the SPEF
comparison at every corner), and every bad case failed as it must. The
lock and the record check passed at both levels. The tile's figures are
release 1.0's.

.. list-table:: The top in the two closing runs of release 1.0.1
   :header-rows: 1

   * - Figure
     - ``359441a``
     - ``b192e50``
   * - setup, slow
     - +0.086 ns
     - +0.140 ns
   * - hold
     - +0.048 ns
     - +0.063 ns
   * - port skew, ``clk`` at slow
     - 0.167 ns
     - 0.195 ns
   * - flat timing, setup and hold
     - +0.067, +0.045 ns
     - +0.148, +0.067 ns
   * - SRAM pins against their tile's pin
     - -0.217 to +0.038 ns
     - -0.068 to +0.048 ns
   * - clk insertion, core skew
     - 4.834, 0.643 ns
     - 4.522, 0.596 ns
   * - cell area
     - 426,270 um2
     - 426,077 um2
   * - wire length
     - 2,228,530 um
     - 2,221,801 um
   * - power, workload (typical)
     - 174.4 mW
     - 174.7 mW
   * - static drop, worst rail
     - 0.103%
     - 0.102%
