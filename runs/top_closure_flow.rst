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

Tile model against flat timing
------------------------------

The model check times every path through a tile pin twice, once through the
tile's Liberty view and once through the tile's netlist and parasitics, and
compares the worst slack at each pin. On the third layout (run
``build/flat3``, base layouts of both levels) 2,426 of 6,352 pin checks were
more than 0.1 ns apart, worst -0.581 ns at ``u_tile2/row_out_black[11]``
(setup, func, slow). We compared the full path reports of
``u_tile2/row_out_black[11]``, ``u_tile1/coef_word[38]`` and
``u_tile2/col_valid`` in both views, setup and hold at slow (sessions in
``build/hmodel/debug``). Two faults were in the check and one in the views,
and one effect is beyond what the views can carry.

The final netlists leave out the physical-only cells, the antenna diodes
among them (270 in the tile, 1,496 in the top), but the SPEF joins each
diode's pin into the RC tree of its net. ``read_spef`` drops those nodes and
the wire behind them. In flat timing the register behind
``row_out_black[11]`` drove 0.068 pF, where the session that writes the
view, which reads the database, has 0.172 pF::

   flat   3  0.068  0.436  0.614  4.610 ^ u_tile2/row_out_black[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   view  12  0.172  1.090  1.056  2.179 ^ row_out_black[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)

The sessions of the check now put each diode back from the SPEF before they
read it, in both views. The partly annotated drivers of flat timing went from
73 to 0, and the SPEF lines that name missing objects from 14,087 to 14.

The check also took the slack of the leaf pins behind each tile pin. OpenSTA
takes a pin's required time from the worst path into each endpoint, with that path's
clock reconvergence credit, and a path from inside the tile shares more of the
clock tree with the capture register than one from the top. Behind
``u_tile1/coef_word[38]`` the pin slack was 3.306 ns and the worst path
through the pin 3.089 ns (0.110 ns of credit, against 0.326 ns on the tile's
own path into the same register). The check now takes the worst path through
those pins, in both views.

``write_timing_model`` sets the SDC's derates aside, and the views come out
the same with and without them. The top derates the clock-to-output arcs as
cell delays but not the setup and hold values, so each input check missed the
tile's own on-chip variation, 0.06 to 0.18 ns at slow (median 0.075 ns). With
the derates taken out of both views, ``u_tile3/row_in_black[11]`` read
+0.055 ns instead of +0.116 ns. ``abstract.tcl`` now finds each setup and hold
value again from the paths of its input, with and without the derates. The
pass without them gave back all 966 written values at each corner, and the
derated values replace them, so the top's own timing now asks that much more
at each tile input, as flat timing already did. The trial views in
``build/hmodel/views`` were written from the tile's final layout with the
flow's settings, and the tile was not rebuilt.

What remains is the transition at the tile pins. The checks in the view are
single values taken at the ideal edge that the constraints give with
``CADC_ABSTRACT`` set. The top drives the coefficient words straight from the
banks' registers (0.35 pF behind ``u_tile1/coef_word[38]``), with up to
2.28 ns at the tile pins::

   flat  2.269  0.256  5.975 ^ u_tile1/input71/A (sg13g2_buf_4)
         0.122  0.637  6.612 ^ u_tile1/input71/X (sg13g2_buf_4)
   view  0.000  0.000  3.000 v input71/A (sg13g2_buf_4)
         0.027  0.088  3.088 v input71/X (sg13g2_buf_4)

Every pin still over the limit has 0.16 ns or more at its input. The row bus
and scan hops, at 0.07 to 0.13 ns, read about 0.05 ns optimistic from the same
effect. A single value cannot follow the edge, so these pins lie outside the
view's tables. The tile was closed with a sg13g2_buf_2 at each input, and the
top has to bring its edges at the tile pins near that, with buffers next to
the tiles on the coefficient, ``col_valid`` and ring nets. That is a change to
the top's flow and was not made here.

.. list-table:: Model check on the third layout, setup at slow and hold at fast, func and shift
   :header-rows: 1

   * - Run
     - Check
     - Views
     - Checks over 0.1 ns
     - Worst
     - Median, setup and hold
   * - ``build/flat3``
     - as it was
     - the flow's
     - 2,426 of 6,352
     - -0.581 ns, ``u_tile2/row_out_black[11]``
     - +0.002, +0.004 ns
   * - ``build/hmodel/check_fix``
     - diodes, worst paths
     - the flow's
     - 1,600
     - +0.687 ns, ``u_tile1/coef_word[38]``
     - +0.103, +0.004 ns
   * - ``build/hmodel/check``
     - diodes, worst paths
     - derated checks
     - 1,108
     - +0.604 ns, ``u_tile1/coef_word[38]``
     - +0.045, -0.011 ns

The worst moved from a row hop to a coefficient word because the pin slack had
hidden 0.22 ns at that pin. In the last run the pins over the limit are these,
in func (shift repeats them):

.. list-table:: Pins over 0.1 ns in ``build/hmodel/check``, func
   :header-rows: 1

   * - Pins
     - Over, setup and hold
     - Worst, setup and hold
     - Transition at the pin, slow
   * - ``coef_word``
     - 505 and 16 of 512
     - +0.604, -0.124 ns
     - 0.10 to 2.28 ns
   * - ``coef_valid``
     - 16 and 1 of 16
     - +0.506, -0.108 ns
     - 0.46 to 1.74 ns
   * - ``col_valid``
     - 3 and 0 of 4
     - +0.355 ns
     - 0.07 to 0.90 ns
   * - ring hops (``ring_out`` to ``ring_in``)
     - 6 hops, setup
     - +0.183 ns
     - 0.24 and 0.55 ns
   * - ``u_tile0/row_in_sync``
     - setup only
     - +0.311 ns
     - 0.80 ns
   * - row bus and scan hops, other pins
     - none
     - +0.072, -0.023 ns
     - 0.07 to 0.13 ns
   * - outputs into the top's registers
     - none
     - -0.019, -0.028 ns
     -

The bad cases still fail on the changed sessions: ``model-check-bad`` found
``u_tile2/coef_word[40]`` +1.395 ns apart, and ``flat-timing-bad`` and both
runs of ``clock-check-top-bad`` failed as they must (all under
``build/hmodel/check/bad``). Flat timing moved little with the diodes (setup
-0.898 to -0.901 ns, hold -0.296 to -0.291 ns, func at slow), and the top's
clock check kept its verdict.

The views under the tile's results were then written again by ``make
cadc_tile-abstract`` (966 values derated at each corner, the LEF unchanged),
and the top's sign-off reads them from then on. The top's third layout and
its ECO were built on the views without derated checks, and its flow reads
the views' content, so ``make`` builds the top again on the new ones. The
typical view was written but not checked. Apart
from ``model-check-bad``, which extracted its own, the runs in
``build/hmodel`` read the SPEFs that ``build/flat3`` extracted from the same
databases. Views characterized at an input transition were not tried, and
the top's buffers at the tile pins were not made.
