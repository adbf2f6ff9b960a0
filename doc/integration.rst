Integration notes
=================

The block sits between the column converters to the south and the output
serializer to the north, with the timing generator to the west. Its ports,
ring registers and the behaviour at each reset are in the interface page.
This page lists what the chip needs to know to place and connect it, and
what is not yet delivered.

Views
-----

One command, ``make views``, builds every view from the final layouts and
writes them into ``build/views/``, with ``MANIFEST.txt`` beside them. The
manifest gives each file's size, sha256 and source, and the commit of the
checkout, marked when it had uncommitted changes. Figures and the commit of
a set of views are those in the ``MANIFEST.txt`` of the run that built it,
and this page quotes none. A sign-off result holds for a view only when that
run's report lists the same sha256 among its inputs. The closing run is
``make signoff`` on a clean clone of the release commit ``c4b5130``
(README, "Release 1.0").

The target first brings the tile's abstract and the top's ECO stage up to
date. ``make -o cadc_tile-abstract -o cadc_top-eco views`` takes the results
as they are. The top comes from the ECO stage's layout, and
``VIEWS_TOP_RESULTS`` can name another folder, such as the routed base
layout. The run fails when a source is missing or a written file is empty.
The manifest is written last, so a folder without one is not a set of views.
None of the views are committed.

.. list-table::
   :header-rows: 1
   :widths: 12 24 16 26 22

   * - View
     - File under ``build/views``
     - Made by
     - Checked
     - Not checked
   * - tile GDS
     - ``cadc_tile/cadc_tile.gds``
     - ``make cadc_tile-finish``
     - DRC, with the kit's extra rules, and LVS clean in the tile's
       sign-off of the closing run, whose report lists this file's sha256
     - nothing beyond the tile's sign-off
   * - tile LEF
     - ``cadc_tile/cadc_tile.lef``
     - ``make cadc_tile-abstract``
     - the top is placed and routed on it, and the top's LVS, which takes
       the tile as a black box checked at its edge, is clean (closing run)
     - pins and blockages are not compared with the GDS directly
   * - tile Liberty
     - ``cadc_tile/cadc_tile_{slow,typ,fast}.lib``
     - ``make cadc_tile-abstract``, one corner a session
     - each corner against flat timing, pin by pin (``make model-check``),
       every compared pin within 88 ps on the final layout (below)
     - crosstalk
   * - tile SDC
     - ``cadc_tile/cadc_tile.{func,shift}.sdc``
     - copied from ``constraints/``
     - the tile's sign-off modes (closing run)
     - see the note on ``sdc.tcl`` below
   * - top GDS
     - ``cadc_top/cadc_top.gds``
     - ``make cadc_top-eco``
     - DRC, with the kit's extra rules, and LVS clean on the final layout
       (the closing run)
     - nothing beyond the top's sign-off
   * - top netlist
     - ``cadc_top/cadc_top.v``
     - ``make cadc_top-eco``
     - none on the file itself, which the flow writes from the database
       that the SPEF comes from
     - not simulated or compared on its own, because sign-off reads the
       database
   * - top SPEF
     - ``cadc_top/cadc_top_{slow,typ,fast}.spef``
     - ``make views``, one OpenROAD session a corner
     - read back against the database in the same session, with every net
       and pin found, and compared value for value with the parasitics of
       the top's sign-off run (``make spef-compare``, below)
     - no crosstalk analysis was run with it
   * - top SDC
     - ``cadc_top/cadc_top.{func,shift}.sdc``
     - copied from ``constraints/``
     - sign-off's two modes, read by every top sign-off run
     - see the note on ``sdc.tcl`` below

Note that the SDC files of both levels source ``sdc.tcl`` from the sign-off
install for ``at_mean_arrival``, and that file is not among the views, so
a tool that reads them needs it as well.

Placement
---------

The die is 3,857.28 by 956.34 um, with the column bus along the south edge
and the pixel stream along the north edge. ``col_data`` bits sit directly
under the tile that takes them, and ``pix_data`` bits directly over the
tile that makes them, so the converters and the serializer can abut with
straight wiring. ``col_valid`` is at the middle of the south edge. The
clocks, resets, row control, ring input and the scan inputs enter on the
west edge, and the ring output and scan outputs leave on the east edge.

Signals route on Metal2 to Metal5. The supply grid is a TopMetal1 and
TopMetal2 mesh with a core ring. No TopMetal2 line is wider than 4.5 um, so
the kit's wide-line spacing rule (TM2.bR) does not apply to it. The block's
share of the static drop is 2% in the top and 1% in each tile.

Clocks and modes
----------------

``clk`` (140 MHz) and ``ring_clk`` (20 MHz) are asynchronous. In test mode
(``scan_mode`` high) ``ring_clk`` clocks the whole block through the clock
mux in the top, so the chip must keep ``ring_clk`` running for scan. The
port budgets count from the mean clock arrival at the block's registers.
The top's clock trees are built by strip, and the registers of both levels
meet one mean arrival of about 4.1 ns at the slow corner after the tree
(plan, "Timing budgets"). The limit from the clock port is 5.1 ns.

Rows and throughput
-------------------

The block is built with two lanes a tile, so the timing generator must
never drive ``col_valid`` in two cycles in a row, and a row takes at least
1,040 cycles (about 43 frames a second at 3,072 rows), which is the
specification's 2,048/L + 16 cycles at two lanes. The planned 528 cycles
needs the four-lane form, which the first synthesis did not choose. ``row_sync`` must lead the first sample of its row by at
least 14 cycles, and the blanking between rows must be at least 16 cycles.

Configuration
-------------

The ring is a serial daisy chain. Any frame whose operation code is not
0x01 or 0x02 passes the block unchanged, 15 ``ring_clk`` cycles later, so
other nodes can share the ring. After power-up the host must wait for
``STATUS.core_ready`` before rows are accepted, and should commit its set
(``BLACK``, ``DGAIN``, ``CAL``, then ``COMMIT``). A core reset clears the
calibration state of every column back to a gain of 256.0.

Tile model against flat timing
------------------------------

The top times each tile through its Liberty view, so the view must give the
same slack at the tile's pins as the tile's own netlist and parasitics.
``make model-check`` times every path through each of the 1,920 signal pins
of the four tiles both ways, in one session each: the top with the views,
and the top with every tile expanded (the tiles' final netlist and SPEF,
antenna diodes put back from the SPEF). For each pin it takes the worst path
through the pin, setup at slow, hold at fast and both at typical, in func
and shift, and
compares the slacks against a limit of 100 ps. The clock pins are compared
in the top's clock check instead. Crosstalk is not computed.

The port budgets in the SDC count from the register clock pin nearest the
mean arrival, which differs between the two views, so before the pins are
read the check states each budget again against the ideal clock edge, the
same in both. That moves the port paths' slacks by the clock's mean
arrival, so only their difference counts here. Ports bounded only by ``set_max_delay -ignore_clock_latency``
(the resets in both modes, the scan ports in func, the column, row and pixel
ports in shift) are cut, since a view's check values already hold the
tile's own clock latency, which such a bound leaves out of the flat view.
In func that leaves 60 pins untimed in both views: the tiles' resets (8),
``scan_mode`` and ``scan_en`` (8, constants), the scan inputs of
``u_tile0`` (5) and scan outputs of ``u_tile3`` (4), and the outputs that
the top leaves unconnected (``pix_valid`` of ``u_tile1`` to ``u_tile3`` and
the row bus out of ``u_tile3``, 35).

On the top's final layout (``flat_s20``, run after the release on the
databases of ``c4b5130``, in ``build/flat_s20``) every compared pin agrees
within 88 ps: 1,869 pins in 13,828 checks, worst +0.088 ns at
``u_tile2/col_data[30]`` for setup. The view reads the larger setup slack
by a median of 0.041 ns in func and the smaller hold slack by a median of
0.012 ns. At typical every pin agrees within 55 ps, for setup and hold
alike. In the closing run itself the check still cut every port path,
and compared 1,588 pins within 76 ps at slow and fast alone (``own_s19``
gave the same).

.. list-table:: View less flat slack at the tile pins, func (``build/flat_s20``)
   :header-rows: 1

   * - Pins compared (all four tiles)
     - Setup at slow
     - Hold at fast
   * - ``coef_word`` (512)
     - +0.029 to +0.076 ns
     - -0.018 to -0.011 ns
   * - ``coef_valid`` (16)
     - +0.045 to +0.066 ns
     - -0.016 to -0.012 ns
   * - ``coef_busy``, ``coef_credit`` (32)
     - -0.010 to -0.006 ns
     - +0.002 to +0.005 ns
   * - ``wb_*`` outputs (528)
     - -0.019 to -0.001 ns
     - -0.004 to +0.007 ns
   * - ``pix_*`` outputs (225)
     - -0.014 to +0.021 ns
     - -0.042 to +0.025 ns
   * - row bus hops (224)
     - +0.026 to +0.063 ns
     - -0.020 to -0.010 ns
   * - ring hops (16)
     - -0.001 to +0.046 ns
     - -0.017 to -0.001 ns
   * - scan hops (31)
     - -0.001 to +0.055 ns
     - -0.015 to -0.001 ns
   * - ``col_valid`` (4)
     - +0.029 to +0.038 ns
     - -0.011 to -0.010 ns
   * - ``col_data`` (272)
     - +0.032 to +0.088 ns
     - -0.021 to -0.012 ns

Shift gives the same ranges, without ``col_data``, and with the scan hops
(40) at -0.012 to +0.055 ns for setup and -0.018 to +0.005 ns for hold.

On the third layout the same check found 1,110 checks over the limit, worst
+0.604 ns at ``u_tile1/coef_word[38]`` (``build/flat_s14``). Every one of
those pins saw an input transition of 0.16 ns or more, up to 2.3 ns on the
coefficient words, which came straight from the bank registers. The tile's
views were written with a buffer driving each input, and a view's check is
one value, so it cannot follow a slow edge. The fourth layout puts a buffer
beside every tile input that a far or slow net reaches
(``flow/cadc_top/tile_inputs.tcl``), and the pins now see 0.15 ns or less.

Top parasitics against sign-off
-------------------------------

The top's SPEF views are extracted by the flow in one session a corner, and
sign-off extracts its own from the same database. ``make spef-compare``
reads both, scales each value by the unit that its file states (the views
scale the capacitances at slow and fast, sign-off scales ``C_UNIT``), and
fails on any difference in names, nodes or form and on any value more than
1 part in 10,000 apart. On the closing run's views against the parasitics
of its top sign-off, every corner compares 23,281 nets, 547,975
capacitances and 114,615 resistances. Typical is identical, and slow and
fast differ by at most 9.2e-6 in one capacitance, which is the rounding of
the scaled values, and the second closing run's files gave the same.
``make signoff`` now runs the comparison after both
sign-off runs. The closing run predates that, so the comparison was run
afterwards on its files.

Open for integration
--------------------

* The block is built with two lanes a tile, so it needs the longer row
  time above. The four-lane form of the RTL has not been laid out.
* The model check leaves the tiles' resets and the port paths of the
  other mode uncompared (above).
* Neither GDS has metal fill, and the kit's density rules were run on
  neither level (sign-off notes "density was not checked"). Fill and its
  density check are left to the chip's assembly.
