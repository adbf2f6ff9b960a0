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
run's report lists the same sha256 among its inputs.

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
     - DRC and LVS clean in the tile's sign-off (``tile_s14``)
     - nothing beyond the tile's sign-off
   * - tile LEF
     - ``cadc_tile/cadc_tile.lef``
     - ``make cadc_tile-abstract``
     - the top is placed and routed on it, and the top's LVS with the tile
       GDS merged is clean (``top_s19_rel``)
     - pins and blockages are not compared with the GDS directly
   * - tile Liberty
     - ``cadc_tile/cadc_tile_{slow,typ,fast}.lib``
     - ``make cadc_tile-abstract``, one corner a session
     - slow and fast against flat timing, pin by pin (``make model-check``),
       every compared pin within 74 ps on the final layout (below)
     - typical is compared with nothing
   * - tile SDC
     - ``cadc_tile/cadc_tile.{func,shift}.sdc``
     - copied from ``constraints/``
     - the tile's sign-off modes (``tile_s14``)
     - see the note on ``sdc.tcl`` below
   * - top GDS
     - ``cadc_top/cadc_top.gds``
     - ``make cadc_top-eco``
     - DRC, with the kit's extra rules, and LVS clean on the final layout
       (the closing ``make signoff`` run at ``c4b5130``, and ``top_s19_rel``)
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
       and pin found
     - it is the flow's OpenRCX extraction with sign-off's capacitance
       scale (1.12 at slow, 0.88 at fast), not sign-off's own parasitics,
       and was never compared with them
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

Signals route on Metal1 to Metal5. The supply grid is a TopMetal1 and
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
meet one mean arrival of about 4.2 ns at the slow corner after the tree
(plan, "Timing budgets"). The limit from the clock port is 5.1 ns.

Rows and throughput
-------------------

The block is built with two lanes a tile, so the timing generator must
never drive ``col_valid`` in two cycles in a row, and a row takes at least
1,040 cycles (about 43 frames a second at 3,072 rows). The specification's
row time of 528 cycles needs the four-lane form, which the first synthesis
did not choose. ``row_sync`` must lead the first sample of its row by at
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
``make model-check`` times every path through each of the 1,588 signal pins
of the four tiles both ways, in one session each: the top with the views,
and the top with every tile expanded (the tiles' final netlist and SPEF,
antenna diodes put back from the SPEF). For each pin it takes the worst path
through the pin, setup at slow and hold at fast, in func and shift, and
compares the slacks against a limit of 100 ps. The clock pins are compared
in the top's clock check instead. 332 pins carry no timed path in either
view in a scene and are counted apart; which paths they lack was not looked
into. The typical view and crosstalk are not compared.

On the top's final layout (the own checks ``own_s19`` at ``c4b5130``, flat
checks in ``build/flat_s19``) every compared pin agrees within 76 ps. The
view reads the larger setup slack by a median of 0.027 ns and the smaller
hold slack by a median of 0.011 ns. Shift gives the same figures.

.. list-table:: View less flat slack at the tile pins, func (``build/flat_s19``)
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

The check sets the paths from the top's input ports aside, since the port
budgets count from each view's own mean clock arrival, so ``col_data`` and
the resets, which the ports drive through one buffer, are not compared.

On the third layout the same check found 1,110 checks over the limit, worst
+0.604 ns at ``u_tile1/coef_word[38]`` (``build/flat_s14``). Every one of
those pins saw an input transition of 0.16 ns or more, up to 2.3 ns on the
coefficient words, which came straight from the bank registers. The tile's
views were written with a buffer driving each input, and a view's check is
one value, so it cannot follow a slow edge. The fourth layout puts a buffer
beside every tile input that a far or slow net reaches
(``flow/cadc_top/tile_inputs.tcl``), and the pins now see 0.15 ns or less.

Open for integration
--------------------

* The block is built with two lanes a tile, so it needs the longer row
  time above. The four-lane form of the RTL has not been laid out.
* The 332 tile pins that carry no timed path in either view in a scene,
  among them ``col_data`` and the resets, are not compared by the model
  check.
* The top's SPEF in the views is the flow's extraction, and was never
  compared with sign-off's own parasitics.
