ECO on the top's third layout
=============================

The ECO stage takes the routed third layout (flow ``f7ebb9d``), trims the
clock groups on extracted parasitics, repairs slew, capacitance, setup and
hold, and routes again only the nets whose pins it touched. Its input is
extracted in a session of its own (``eco_extract.tcl``), since the router
stops on DRT-1010 once extraction has run in its session. Seven runs were
made on the same input. Each is signed off with the top's configuration
pointed at its layout, timing and layout groups first (the runs named below,
under ``build/signoff``). The seventh is the stage as committed, and the
fourth layout then took its place (record "Fourth layout of the top").

Base layout and first run
-------------------------

On the base layout (``top_s8``) setup missed by -1.218 ns on 148 endpoints,
from the west strip to the feeders. The west strip was clocked 0.9 ns late on
the routed parasitics, and two hold delay cells sat at the driver of each
worst net::

   u_ring_core.acc_pending_wdata[15]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   4.306
   hold9433/X (sg13g2_dlygate4sd3_1)                                    4.960
   hold9434/X (sg13g2_dlygate4sd3_1)                                    5.634

Hold repair had put them in on the balance of the estimates, where the west
strip's clock came early. The first run (``top_s9_t``) trims the groups, and
a hold cell whose path misses setup becomes a plain buffer before repair, so
that hold repair then pads only the loads that need it (``remove_buffers``
stops on GRT-0703 inside the incremental global route). Setup and hold were
met, and three new faults came out:

- 8,030 Metal2, 1,356 Metal3 and 584 Metal4 minimum-area shapes. The
  script extracted the final parasitics before it wrote the database, and
  extraction rewrote the wires without the router's patches. The database
  is now written first.
- 9 overlaps and, from them, one LVS short. Repair sized up bank registers
  beside the SRAM pins (sg13g2_sdfrbpq_1 to _2), which are FIRM, and the
  detailed placer moves no FIRM cell. A touched FIRM cell is now made PLACED
  for the placer and FIRM again after it.
- 9 slew and 4 capacitance pins over, on nets that the ECO had routed again.
  ``g_bank[8].u_feeder.acc_served`` went from 0.103 pF to 0.439 pF.

One clock pin, ``u_ring_ctrl.u_core_ready_sync.sync_stage1`` CLK, hung on a
trunk net 131 ps of wire from its driver, and read 282 ps of slew at typical
against 150 ps. The ECO now puts a buffer beside each standard-cell clock pin
over 0.15 ns at slow (``clock_sinks.tcl``), and the clock slew item passes.

Nets routed again come back long
--------------------------------

The second run moved the resized FIRM registers (up to 83 um) and ran a
second round on the first one's extraction. Its first round read -1.019 ns
of setup in the flow's own timing, from a net that the ECO had routed again::

   place7581/X (sg13g2_buf_1)   0.577 pF   3.630 ns   9.178
   net7580: 0.126 pF on the base layout, 0.567 pF after the ECO

The net joins strip A to strip B across the lower SRAM row, 600 um of pin
spread, and its new route ran to x = 3,350 um, 775 um east of its last pin,
to cross the row through another channel. The second round read -0.507 ns
and left other nets long, so two rounds do not converge, and the stage keeps
one. This run also showed that OpenROAD reads its script while it runs: an
edit made during the first round ended it with a broken command after
FLW-0993.

The third run held the FIRM cells with ``set_dont_touch``, and repair stopped
on RSZ-3006 (a dont-touch load). The fourth (``top_s12_t``) gave the ECO's
global routing the whole capacity of each layer. Setup, placement, routing,
antennas, LVS and clocks passed, hold missed by 2 ps on one endpoint, and
the detours stayed: ``bank_dout[314]`` went from 828 um to 3,718 um
(2,527 um of it on Metal5), 0.158 pF to 0.650 pF.

The fifth run (``top_s13_t``) repairs design rules without the flow's
margins, since its parasitics are extracted. It touched 35 cells and 75 nets,
against 195 and 619, and the detours went away, but the bank registers that
were already over their capacitance limit on the base layout stayed over,
and one feeder path missed setup. A sixth run took the fifth one's layout
through a second round and read -1.580 ns (TNS -252 ns) in the flow's own
timing after 15 cells and 30 nets, so it was not signed off.

The seventh run (``top_s14_t``, then the whole sign-off ``top_s14``) is the
fifth with the tile views whose setup and hold values carry the tile's
derates. It touched 38 cells and 81 nets in 12 minutes. Setup is met by
55 ps, hold
misses by 32 ps on three scan paths inside the ring controller
(``u_ring_ctrl.acc_addr[6]`` into ``acc_addr[9]`` at fast), one pin is 33 ps
over the slew limit, and six bank registers beside the SRAM pins stay over
their capacitance limit (worst ``g_bank[5].u_bank.dout[6]``, 395 fF against
300 fF), as on the base layout. Repair reported them and inserted one buffer,
and they did not change. Each of these registers drives its tile's
coefficient pin and the top's read stage.

.. list-table:: Sign-off of the ECO runs, timing and layout groups
   :header-rows: 1

   * - Run
     - Setup, slow
     - Hold, fast
     - Slew pins
     - Capacitance pins
     - Layout
   * - base layout, ``top_s8``
     - -1.218 ns, 148 endpoints
     - -0.240 ns (slow), 6 endpoints
     - 6
     - 7, worst 395 fF
     - clean, LVS clean
   * - first run, ``top_s9_t``
     - +0.101 ns
     - +0.031 ns
     - 9, worst 3.366 ns
     - 4, worst 509 fF
     - 9 overlaps, 9,970 minimum-area shapes, 1 LVS short
   * - fourth run, ``top_s12_t``
     - +0.066 ns
     - -0.002 ns, 1 endpoint
     - 9, worst 4.998 ns
     - 8, worst 741 fF
     - clean, LVS clean
   * - fifth run, ``top_s13_t``
     - -0.293 ns, 1 endpoint
     - -0.031 ns, 3 endpoints
     - 1, 2.54 ns
     - 6, worst 395 fF
     - clean
   * - seventh run, ``top_s14``
     - +0.055 ns
     - -0.032 ns, 3 endpoints
     - 1, 2.54 ns
     - 6, worst 395 fF
     - clean, LVS clean

The fourth run was signed off again on the tile views with derated checks
(``top_s12_v``, record "Top closure flow", section "Tile model against flat
timing"), with the same setup, hold and electrical figures.

The whole sign-off of the seventh run (``top_s14``, patience 10) ran the
DRC deck to its end in 7,211 s: 862 rules and no marker, and the GDS held
every shape and cell of the database. The extra rules' first part took
nearly all of that time.

What was not run
----------------

DRC was run on the seventh run's layout only. The cause of the detours was not found: the ECO's global routing
starts from a fresh route of every net, and we did not check whether it
sees the channels between the SRAMs as full where the routed layout has
room. The own checks ran on the first and fourth runs only (flat timing
``build/flat_s9`` on the first).
