Integration notes
=================

The block sits between the column converters to the south and the output
serializer to the north, with the timing generator to the west. Its ports,
ring registers and the behaviour at each reset are in the interface page.
This page lists what the chip needs to know to place and connect it, and
what is not yet delivered.

Views
-----

=====================  ===========================  ============================
View                   Made by                      State
=====================  ===========================  ============================
tile GDS               ``make cadc_tile-finish``    routed, DRC and LVS clean
tile LEF and Liberty   ``make cadc_tile-abstract``  from the routed tile, one
(slow, typical, fast)                               corner a session
top GDS, netlist,      ``make cadc_top-finish``     routed, LVS clean, timing
SPEF and SDC                                        not met (below)
=====================  ===========================  ============================

The views are written under ``build/``. None are committed, and every one
is rebuilt from the repository by make.

Placement
---------

The die is about 3,857 by 964 um, with the column bus along the south edge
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

Open for integration
--------------------

* The top misses setup at slow by 1.08 ns inside the block, at the ring
  core's read-data register. It affects only ring reads of the banks, but
  the block is not signed off until it is fixed.
* The top misses hold by 0.10 ns on the column-bus inputs against the
  specification's minimum input delay of 0 ns, and by 0.46 ns in shift on
  six paths into the ring's synchronizers.
* Skew over all core registers is 1.13 ns against 0.7 ns, and the tile's
  Liberty view reads up to 0.29 ns off flat timing, so the top-level timing
  of the tiles' pins should be taken from flat timing (``make flat-timing``)
  until this is fixed.
* The full list, with figures, is in ``signoff/pending`` and the README.
