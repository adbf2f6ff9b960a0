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
     - DRC and LVS clean in the tile's sign-off (``tile_s8_record``)
     - nothing beyond the tile's sign-off
   * - tile LEF
     - ``cadc_tile/cadc_tile.lef``
     - ``make cadc_tile-abstract``
     - the top is placed and routed on it, and the top's LVS with the tile
       GDS merged is clean (``top_s8``)
     - pins and blockages are not compared with the GDS directly
   * - tile Liberty
     - ``cadc_tile/cadc_tile_{slow,typ,fast}.lib``
     - ``make cadc_tile-abstract``, one corner a session
     - slow and fast against flat timing, pin by pin (``make model-check``),
       with the result still open (below)
     - typical is compared with nothing
   * - tile SDC
     - ``cadc_tile/cadc_tile.{func,shift}.sdc``
     - copied from ``constraints/``
     - the tile's sign-off modes (``tile_s8_record``)
     - see the note on ``sdc.tcl`` below
   * - top GDS
     - ``cadc_top/cadc_top.gds``
     - ``make cadc_top-eco``
     - sign-off's DRC and LVS, where a top sign-off run lists it (the base
       layout in ``top_s8``: LVS clean, DRC deck not ended)
     - DRC and LVS of the ECO stage's layout, until a sign-off run reads it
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

On the top's final layout (run ``build/flat_s14``, ``make own-checks`` at
``4db5d7f``) 555 pins differ by more than 100 ps in func, and shift repeats
them. The median difference is +0.045 ns for setup and -0.011 ns for hold,
the view reading the larger slack.

.. list-table:: Tile pins over 100 ps, func (``build/flat_s14``)
   :header-rows: 1

   * - Pins
     - Setup, over
     - Hold, over
     - Worst difference
   * - ``coef_word`` (512)
     - 505
     - 17
     - +0.604 ns setup, -0.124 ns hold
   * - ``coef_valid`` (16)
     - 16
     - 1
     - +0.504 ns setup
   * - ``col_valid`` (4)
     - 3
     - 0
     - +0.227 ns
   * - ring hops, ``ring_out_*`` to ``ring_in_*``
     - 12
     - 0
     - +0.183 ns
   * - ``u_tile0/row_in_sync``
     - 1
     - 0
     - +0.130 ns
   * - every other pin
     - 0
     - 0
     - within 0.1 ns

Every pin over the limit sees an input transition of 0.16 ns or more, up to
2.3 ns on the coefficient words, which come straight from the bank registers
beside the SRAM pins. The tile's views were written with a buffer driving
each input, and a view's check is one value, so it cannot follow a slow edge.
The top's flow now puts a buffer beside every tile input that a far or slow
net reaches (``flow/cadc_top/tile_inputs.tcl``), which brought every tile
input to 0.15 ns or less at global routing. That layout has not been routed
and compared yet. Until it is, the slack at these pins should be read from
flat timing (``make flat-timing``).

Open for integration
--------------------

* The top misses hold at fast by 0.032 ns on three scan paths inside the
  ring controller, and flat timing by 0.043 ns.
* One pin is 33 ps over the slew limit, and six bank registers drive up to
  395 fF against their 300 fF limit.
* Skew over all core registers is 0.742 ns against 0.7 ns.
* The top's DRC deck had not ended on its final layout when this was
  written.
* The full list, with figures, is in ``signoff/pending`` and the README.
