Top closure flow: tile clock pins, two-mode hold, diodes and the ECO stage
==========================================================================

The second layout of the top missed sign-off on clock skew, port skew, hold
in both modes, slew and capacitance (run record "Second full pass of the top").
The flow scripts were changed by cause, and each change was judged in the
variant ``e1`` at the clock tree and at global routing (6 threads, the same RTL
and tile views as the second layout). The ECO stage was tried on a copy of the
second layout's routed database (variant ``r0``, results in ``r0_eco``).

Clocks
------

A leaf of the tile tree drove each tile's ``clk`` pin over up to 30 um, and
behind that slow edge the tile's latency was 1.26 ns where its view gives
1.0 ns. Each tile pin now has a driver of its own just west of the pin, and
the tile's views can be characterized with its edge:

==========  ========  ==========================  ==========================
Pin         Driver    Slow, transition and load   Fast, transition and load
==========  ========  ==========================  ==========================
``clk``     buf_16    0.061 ns rise, 98 fF        0.030 ns rise, 103 fF
``ring_clk``  buf_8   0.029 ns rise, 7.9 fF       0.013 ns rise, 8.3 fF
==========  ========  ==========================  ==========================

The loads are the tile's pin capacitance (92.5 fF and 5.2 fF at slow) and 5 to
6 um of wire, at global routing.

The groups were balanced once, with placement parasitics. The placement
estimate gives long clock wires about 0.4 ns more than global routing and
0.7 ns more than the routed layout, while a group made of delay cells keeps
its arrival. On the second layout's own databases, at slow:

=====================  =========  ==============  =========
Group mean, ns         Placement  Global routing  Extracted
=====================  =========  ==============  =========
strip A registers      4.11       3.70            3.38
west strip registers   4.30       4.43            4.30
strip B registers      4.16       3.74            3.44
tile ``clk`` pins      3.27       2.90            2.78
lower SRAM pins        3.26       2.75            2.49
ring registers, west   4.56       4.35            4.35
=====================  =========  ==============  =========

So the balance is now struck at the tree, again on the global routes after
the antenna diodes (``route_repair.tcl``), and a last time in the ECO on
extracted parasitics by resizing delay cells. The tile pins are levelled with
each other first. Changing the top cell of a chain, which sits on the net that
all groups share, moved every group by up to 0.3 ns at each pass, so cells are
now added, taken out and resized only below it.

Modes and hold
--------------

The flow's repair never saw shift, where the clock mux drives the core tree
from ``ring_clk`` and the crossings between the two trees are paths of one
clock. The flow's constraints now keep the hold check between ``clk`` and
``ring_clk`` with 0.3 ns more into the core, which covers ``ring_clk``'s later
arrival at the mux. On the second layout this check reads -0.71 ns on
``u_row_ctrl.core_ready`` into the ring's synchronizer, against -0.46 ns in
sign-off's shift mode, so it errs on the safe side.

Slew and capacitance
--------------------

The worst slew pins were ``scan_mode`` and its diodes (4.29 ns). Case
analysis holds the net in the flow, so neither port buffering nor repair
touched it. It now has a driver beside its port and one beside each tile pin.
The other misses were diodes that the flow's antenna repair put in after its
last repair. At global routing that repair is now off, and the hook after
global routing repairs with the diodes in place. Legalizing its hold buffers
left -0.045 ns of hold on the new routes, so hold gets a second round.

Results
-------

.. list-table:: ``e1`` at global routing against the second layout (slow unless said)
   :header-rows: 1

   * - Figure
     - Second layout
     - ``e1``
   * - setup, flow constraints
     - +0.035 ns
     - +0.104 ns
   * - hold, func, both corners
     - +0.031 ns
     - met
   * - hold, shift, both corners
     - not timed
     - met
   * - tile ``clk`` pins, spread
     - 0.14 ns (extracted)
     - 0.04 ns
   * - tile ``ring_clk`` pins, spread
     -
     - 0.05 ns
   * - core register groups and tile registers, spread of the means
     - 0.96 ns (extracted)
     - 0.10 ns
   * - worst slew, ``scan_mode``
     - 3.07 ns
     - driven, under 1 ns

Tool lines from ``e1``::

   [INFO FLW-0974] u_tile1_clk_driver: 4 delay cells, mean arrival 3.648 ns against 3.689 ns.
   [INFO FLW-0974] clock_root_west: 8 delay cells, mean arrival 4.594 ns against 4.610 ns.
   [INFO FLW-0974] clock_root_tiles: 1 delay cells, mean arrival 3.569 ns against 3.569 ns.
   [INFO FLW-0974] ring_clock_root_ring_west: 13 delay cells, mean arrival 4.696 ns against 4.687 ns.
   worst slack max 0.104
   worst slack min 0.030

ECO stage
---------

The router could not read the routed database back: an extraction in the ECO
session rewrites each net's wire as one path, and the router then stops with
DRT-1010 on the jogs that this draws (record "Tile views behind the top's
clock buffers, and routing on the routed tile"). The stage therefore clears
the wires of every signal net and routes the layout again along its global
routes, after it has trimmed the clock groups on extracted parasitics and
repaired slew, capacitance, setup and hold.

The stage ran once on the third layout (variant ``eco``, 6 threads,
49 minutes, the script as it stood before its last edits, which were not
run). On its layout, sign-off run ``top_eco_s8`` left out DRC, gatesim and
mutants::

   fail legal: check_placement: overlap (27): g_bank[10].u_feeder.bank_din[17]$_SDFFCE_PP0N__1454 (sg13g2_tiehi) overlaps g_bank[10].u_bank.dout[17]$_DFF_P_ ...
   fail rules/Min_Area/Metal2: 8052 in .../routing/violations.txt
   fail setup/func/slow_1p08V_125C: -1.1413 ns, u_ring_core.acc_pending_wdata[15]$_DFFE_PN0P_/Q to g_bank[14].u_feeder.bank_din[15]$_SDFFCE_PP0N_/D; 7 of 8545 endpoints miss

.. list-table:: Third layout before and after the ECO stage (sign-off runs ``top_s8`` and ``top_eco_s8``)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup, func slow
     - -1.218 ns, 148 endpoints
     - -1.141 ns, 7 endpoints
   * - hold, both modes
     - -0.240 ns
     - met
   * - port skew
     - met
     - met
   * - slew pins over, slow
     - 6
     - 26 (antenna diodes of the reroute)
   * - capacitance pins over, slow
     - 7
     - 12
   * - placement
     - legal
     - 27 overlaps
   * - routing rules
     - clean
     - 8,052 Metal2, 1,347 Metal3 and 575 Metal4 minimum-area shapes, 3 Metal2 spacing
   * - flat timing (own check)
     - setup -0.898, hold -0.296 ns
     - setup -0.741, hold -0.014 ns

So the ECO fixes what it aims at, but the full reroute in its session does not
finish cleanly, and legalizing its tie cells overlaps the bank registers. The
layout of the stage is not used. The base layout stays the best routed
database, and ``make signoff`` judges it.


ECO with its extraction apart
-----------------------------

Without an extraction in its session, the router read the second layout's
routed database with no DRT-1010 (53 violations after one pass, as a plain
``detailed_route`` on it). ``eco_extract.tcl`` now extracts the ECO's input
in a session of its own, and ``eco.tcl`` reads those files and routes only
the nets that it touched. On the copy of the second layout (``r0``, 6
threads) the stage took 17 minutes with its report and GDS::

   [INFO FLW-0991] ECO: 406 new or resized cells, 1276 nets to route again.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

.. list-table:: Second layout and its ECO with the extraction apart (flow constraints, sign-off's scaling)
   :header-rows: 1

   * - Figure
     - Routed
     - ECO, wire-load models
     - ECO, placement estimate
   * - setup, slow
     - -1.083 ns, TNS -19.9 ns
     - -1.239 ns, TNS -33.6 ns
     - -1.298 ns, TNS -18.3 ns
   * - hold, func and the crossings of shift
     - -0.667 ns
     - +0.002 ns
     - +0.006 ns
   * - slew pins over
     - 25, worst 4.42 ns
     - 14, worst 3.53 ns
     - 2 (one net), worst 2.69 ns
   * - capacitance pins over
     - 6, worst 432 fF
     - 13, worst 540 fF
     - 2, worst 330 fF
   * - own clock check, core skew
     - 1.132 ns
     - 0.564 ns
     - not run
   * - tile ``clk`` pins, spread
     - 0.14 ns
     - 0.020 ns
     - not run
   * - SRAM pins after their tile's
     - -0.48 to -0.24 ns
     - +0.13 to +0.22 ns (+0.05 ns in the flow's view)
     - +0.05 ns in the flow's view

With the nets that repair changed read as wire-load models (EST-0027), repair
put in long-wire buffers whose routed nets came out slow. Repair now takes a
placement estimate for them (``est::set_parasitics_src placement``), and that
run left one net over the slew limit and two pins over the capacitance limit.
It took 44 minutes, most of it in three antenna rounds whose reroutes spent
several passes on 30 shorts, and the third round's result was not checked
again before the fill. The setup misses are the read-data and access paths
that the RTL change takes out.

The routed ``e1`` (31 minutes of routing, no violation) shows why the ECO's
trim is needed. Its balance at global routing did not hold, since wires came
out faster than their estimate and delay cells did not: the own clock check
gave core skew 0.972 ns, the tile ``clk`` pins 0.270 ns apart and the ring
0.552 ns from the core in shift, as on the third layout. The trim alone, run
on its extraction without routing, brought the register groups to 3.97 to
4.04 ns, the tile registers to 4.00 ns, the tile pins to within 0.08 ns, the
SRAM pins to 0.04 ns after them and hold to -0.006 ns.

M2.d at the east edge of ``u_tile0``
------------------------------------

The second layout's 0.2 x 0.57 um Metal2 shape at (1017.02, 285.45) is
neither a tile pin nor the top's wire to one. It is a minimum-area patch that
the tile's router drew on its net ``g_slot[3].u_queue/entry[19]`` at tile
coordinates (898.94, 251.43), 1.3 um inside the east edge, under a Via1 and
Via2 stack. With the vias' pads the polygon is 0.1459 um2 in the tile's GDS and
in the top's merged GDS, over the rule's 0.144 um2. Sign-off checks the tile as
a black box and keeps only its metal near the top's own shapes (the top runs
Metal2 in the channel within 3 um of that edge). In the layout that its decks
read, the patch stands without the via pads, at 0.114 um2, and
no other tile shows the marker. The margin in the tile is 1.3%.

What was not run
----------------

DRC was not run on either database of the third layout to its end before
this landed. Neither sign-off nor DRC ran on an ECO layout with the
extraction apart, and the ECO did not run on ``e1``, which would have routed
it a second time.

