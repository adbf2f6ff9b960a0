Runs
====

Each row is a run that decided something. Slacks are at the slow corner
for setup and the fast corner for hold, in ns. Placement rows use ideal
clocks and placement parasitics, so their figures are estimates. Sign-off
rows are ``signoff run`` on the routed database, with extracted parasitics.
The record beside a row gives the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS ns
     - TNS ns
     - Hold ns
     - Overflow
     - DRC
     - Area
   * - First synthesis (``make count``)
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 98,331 cells at four lanes, 71,055 at two
   * - Tile placement, four lanes
     - tile
     - placement
     - +0.227
     - 0
     - +0.05
     -
     -
     - 900.48 x 555.66 um, 61.7%
   * - Top placement on the four-lane tile
     - top
     - placement
     - +0.05 (-0.49 before repair)
     - 0
     - -0.49 (ideal clocks)
     -
     -
     - 3,858.72 x 1,141.56 um
   * - Tile placement, two lanes
     - tile
     - placement
     - +0.25
     - 0
     - +0.05
     -
     -
     - 900.48 x 408.24 um, 61.7%
   * - Tile first full pass (flow)
     - tile
     - GDS
     - +0.048 (flow extraction)
     - 0
     - +0.044
     - 0
     - 0
     - 17,601 cells, 72.6%
   * - Tile sign-off run 1
     - tile
     - sign-off
     - -0.009
     - -0.010
     - -0.339 (shift)
     - 0
     - 0
     - 261,344 um2 of cells
   * - Tile sign-off run 2
     - tile
     - sign-off
     - -0.009
     - -0.010
     - -0.339 (shift)
     - 0
     - 0
     - 261,344 um2 of cells
   * - Top, two-lane tile
     - top
     - global route
     - +0.02 placed, -0.61 after repair at global route
     -
     - -2.27 at global route (repair stopped)
     - 0
     -
     - 3,858.72 x 963.90 um, 33% of the free area placed
   * - Top placed again, 29.76 um channels
     - top
     - placement
     - +0.07
     - 0
     -
     -
     -
     - 3,857.28 x 963.90 um
   * - Tile second pass (flow and sign-off run 3)
     - tile
     - sign-off
     - +0.151
     - 0
     - +0.027 (shift, fast)
     - 0
     - 0
     - 261,470 um2 of cells, 72.6%
   * - Top, clock trees by strip
     - top
     - global route
     - +0.043 after repair (-0.66 before)
     - 0
     - -0.085 after repair
     - 0
     -
     - 2,678 mm of wire
   * - Top first full pass (sign-off run 1)
     - top
     - sign-off
     - -1.068
     - -9.097
     - -0.588 (shift)
     - 0
     - 0 (deck ended after 2 hours)
     - 21,911 cells, 2,282 mm of wire
   * - Top second full pass (sign-off run 2)
     - top
     - sign-off
     - -1.082
     - -10.23
     - -0.463 (shift)
     - 0
     - 1 so far (deck not ended)
     - 2,849 mm of wire at global route
   * - Tile third pass (sign-off run ``tile_s8_record``)
     - tile
     - sign-off
     - +0.142
     - 0
     - +0.081
     - 0
     - 0
     - 255,957 um2 of cells, 900.48 x 400.68 um
   * - Top third layout (sign-off run ``top_s8``)
     - top
     - sign-off
     - -1.218
     - -51.9
     - -0.240 (slow, both modes)
     - 0
     - deck not ended, no marker so far
     - 22,191 routed signal nets
   * - Top third layout after the ECO stage (``top_eco_s8``)
     - top
     - sign-off without DRC
     - -1.141
     - -2.98
     - met
     - 0
     - 9,974 routing rule markers, 27 overlaps
     - not used
   * - ECO with its extraction apart, first run (``top_s9_t``)
     - top
     - sign-off without DRC
     - +0.101
     - 0
     - +0.031
     - 0
     - 9,970 minimum-area shapes, 9 overlaps, 1 LVS short
     - not used
   * - ECO, fourth run, whole capacity in its global route (``top_s12_t``)
     - top
     - sign-off without DRC
     - +0.066
     - 0
     - -0.002
     - 0
     - clean, LVS clean; 9 slew and 8 capacitance pins
     - not used
   * - ECO, fifth run, repair without margins (``top_s13_t``)
     - top
     - sign-off without DRC
     - -0.293
     - -0.29
     - -0.031
     - 0
     - clean
     - not used
   * - ECO as committed, on derated tile views (``top_s14``)
     - top
     - sign-off
     - +0.055
     - 0
     - -0.032
     - 0
     - 0, LVS clean
     - 417,503 um2 of cells, 3,857.28 x 956.34 um
   * - Top fourth layout after its ECO (``top_s15_t``)
     - top
     - sign-off without DRC
     - -0.004
     - -0.004
     - +0.023
     - 0
     - clean, LVS clean; deck not run
     - 419,440 um2 of cells, 3,857.28 x 956.34 um
   * - Top fourth layout, ECO with 0.1 ns margins (``top_s16_t``)
     - top
     - sign-off without DRC
     - +0.004
     - 0
     - +0.049
     - 0
     - clean, LVS clean; 2 slew pins; deck not run
     - not used
   * - Fourth layout, ECO sizing instead of pin swap (``top_s17A_t``, ``top_s17_rec``)
     - top
     - sign-off without the decks
     - +0.060
     - 0
     - +0.023
     - 0
     - clean, deck not run; top floorplan check 1 failure (``own_s17``)
     - 419,448 um2 of cells
   * - Fifth layout, synchronizer stages side by side (``top_s18_rec``)
     - top
     - sign-off without the decks
     - +0.076
     - 0
     - +0.067
     - 0
     - 2 slew pins and 1 capacitance pin over, deck not run
     - not used
   * - Fifth layout, ECO buffers on routed nets over the limits (``top_s19_rec``)
     - top
     - sign-off without the decks, 28 of 28 passed
     - +0.076
     - 0
     - +0.067
     - 0
     - clean, deck not run
     - 420,600 um2 of cells, 3,857.28 x 956.34 um
   * - Closing run: ``make signoff`` on a clean clone of ``c4b5130``
     - both
     - sign-off, SIGNOFF PASS at both levels, every own check passing
     - tile +0.142, top +0.076
     - 0
     - tile +0.081, top +0.067
     - 0
     - 0 with the kit's extra rules, LVS clean
     - the same databases as ``top_s19_rel`` and ``tile_s14``, byte for byte
   * - Second closing run: ``make signoff`` on another clean clone of ``c4b5130``
     - both
     - sign-off, SIGNOFF PASS at both levels with ``lock``, every own check passing
     - tile +0.142, top +0.076
     - 0
     - tile +0.081, top +0.067
     - 0
     - 0 with the kit's extra rules, LVS clean
     - the same databases and views as the closing run, 13,007 s
   * - Model check with the port paths (``flat_s20``), after the release
     - both
     - own check on the closing run's databases, PASS, 1,869 pins within 0.088 ns, 0.055 ns at typical
     -
     -
     -
     -
     -
     -
   * - Top fifth layout under ``--release`` (``top_s19_rel``)
     - top
     - sign-off, SIGNOFF PASS
     - +0.076
     - 0
     - +0.067
     - 0
     - 0 without the kit's extra rules, LVS clean
     - 420,600 um2 of cells, 3,857.28 x 956.34 um
   * - Tile under ``--release`` at ``c237e4f`` (``tile_s19_rel``)
     - tile
     - sign-off, SIGNOFF PASS
     - +0.142
     - 0
     - +0.081
     - 0
     - 0 without the kit's extra rules
     - 255,957 um2 of cells, the same layout
   * - Tile under ``--release`` at ``462aca5`` (``tile_s17_rel``)
     - tile
     - sign-off, SIGNOFF PASS
     - +0.142
     - 0
     - +0.081
     - 0
     - 0 without the kit's extra rules
     - 255,957 um2 of cells, the same layout
   * - Tile at ``d4ed515`` (``tile_s14``)
     - tile
     - sign-off, SIGNOFF PASS
     - +0.142
     - 0
     - +0.081
     - 0
     - 0
     - 255,957 um2 of cells, the same layout
   * - Four-lane form, first synthesis (``make count``)
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 96,778 cells (21,091 a tile, 12,414 in the top)
   * - Four-lane tile placed (trial)
     - tile
     - placement
     - +0.04
     - 0
     - -0.95 (ideal clocks)
     -
     -
     - 990.72 x 498.96 um, 61.99%
   * - Four-lane top placed on placed tile views (trial)
     - top
     - placement
     - -0.027
     - -0.08
     - -0.44 (ideal clocks)
     -
     -
     - 4,218.24 x 1,054.62 um
   * - Four-lane tile, first pass (``tile_l4_s1``)
     - tile
     - sign-off, open on the bench's access run
     - +0.225
     - 0
     - +0.063
     - 0
     - 0
     - 348,620 um2 of cells
   * - Four-lane top, first layout (``top_l4_s1``)
     - top
     - sign-off
     - -0.091
     - -0.315
     - met
     - 0
     - see record
     - 4,218.24 x 1,054.62 um
   * - Four-lane top, second layout (``top_l4_s2``)
     - top
     - sign-off, open on the bench's access run
     - +0.095
     - 0
     - +0.045
     - 0
     - not finished
     - 4,218.24 x 1,054.62 um
   * - Four-lane top, SRAM pin buffers in the ECO alone (not kept)
     - top
     - ECO, own extraction
     -
     -
     - -0.245
     -
     - not run
     - SRAM pins 0.04 to 0.54 ns late
   * - Four-lane top, third layout, ECO hold margin 0.03 ns
     - top
     - sign-off timing only
     - met
     - 0
     - -0.008
     - 0
     - not run
     - 4,218.24 x 1,054.62 um
   * - Four-lane top, third layout (``top_l4_s4``, timing and layout checks)
     - top
     - sign-off, partial
     - +0.138
     - 0
     - +0.023
     - 0
     - not run
     - 419,464 um2 of cells
   * - Release 1.0.1, first layout (clean clone of ``14e8427``, stopped in sign-off)
     - top
     - sign-off, partial
     - -1.040
     - -1.886
     - +0.025
     - 0
     - not finished
     - 2 nets over 300 fF, 1 SRAM clock pin over its slew limit
   * - Release 1.0.1, second layout, fitted wire capacitance (clean clone of ``b643bb9``)
     - top
     - sign-off, failed on one net
     - +0.052
     - 0
     - +0.047
     - 0
     - 0
     - 426,272 um2 of cells; 1 net at 347 fF; SRAM clock pins 0.221 ns early
   * - Release 1.0.1, second layout, second ECO round on a copy (not kept)
     - top
     - ECO, own extraction
     - -0.549
     -
     - -0.034
     -
     - not run
     - 1 net at 380 fF
   * - Release 1.0.1, closing run of the earlier layout (clean clone of ``359441a``)
     - top
     - ``make signoff``, SIGNOFF PASS, clock check missed
     - +0.086
     - 0
     - +0.048
     - 0
     - 0
     - 426,270 um2 of cells; SRAM clock pins up to 0.217 ns early
   * - Release 1.0.1, a clock group for each SRAM (clean clone of ``3d309e3``, reverted)
     - top
     - sign-off, failed
     - -0.108
     - -0.108
     - +0.033 (ECO)
     - 0
     - not finished at landing
     - fanout 17 at the clock mux's load buffer
   * - Release 1.0.1, a buffer at each SRAM pin with delay in hand (``a3``, built at ``379ced7`` from the tree on the placement of ``359441a``)
     - top
     - sign-off, partial
     - +0.140
     - 0
     - +0.063
     - 0
     - not run
     - 426,077 um2 of cells; SRAM clock pins -0.068 to +0.048 ns
   * - Release 1.0.1, closing run (clean clone of ``b192e50``)
     - top
     - ``make signoff``, SIGNOFF PASS, every own check passing
     - +0.140
     - 0
     - +0.063
     - 0
     - 0
     - 426,077 um2 of cells; SRAM clock pins -0.068 to +0.048 ns
   * - Four-lane top, fourth layout, fitted wire capacitance (``top_l4_s5``, built at ``b643bb9``)
     - top
     - sign-off, partial
     - +0.116
     - 0
     - +0.008
     - 0
     - not run
     - 433,370 um2 of cells; 4 port registers 2.3 ns early

Records
-------

* First synthesis: the lane count
* Tile placement
* Top placement on the four-lane tile
* First full pass of the tile (both sign-off runs)
* Top at two lanes: clock tree and global route
* Second full pass of the tile
* Top clock trees by strip
* First full pass of the top
* Second full pass of the top
* Tile views behind the top's clock buffers, and routing on the routed tile
* Third pass of the tile: signed off
* Top closure flow: tile clock pins, two-mode hold, diodes and the ECO stage
* Third layout of the top
* ECO on the top's third layout
* Fourth layout of the top
* Fifth layout of the top
* Closing runs of release 1.0
* Four-lane form: first synthesis, trial and first layouts
* Four-lane top: SRAM clock pins and the early tile views
* Release 1.0.1: the set sent again after a core reset

Tile sign-off run 2 repeated run 1 after the bench stopped judging
``scan_out`` in functional mode and the tile's port budgets were entered in
its configuration. It passed 24 checks where run 1 passed 20.

``signoff.csv`` holds the figures of the last recorded sign-off run of each
level, written by ``signoff run ... --record``. The tile's come from
``tile_s8_record`` on the third-pass layout, which is the signed-off one,
and the top's from ``top_rec3`` on the layout of release 1.0.1 (built
at ``379ced7``, the same database as the closing run's). The four-lane levels' come from ``tile_l4_rec`` and
``top_l4_rec``.

