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
``make signoff`` on a clean clone of the release commit ``b192e50``
(README, "Release 1.0.1").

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
     - crosstalk, the reset pins in shift (the views hold the func arcs
       only and leave out up to 3.2 ns of the tile's reset tree), and
       removal at the reset pins, where the views have no value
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

The die is 3,857.28 by 956.34 um in release 1.0.1 and 4,218.24 by
1,054.62 um in the four-lane form, with the column bus along the south edge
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

Release 1.0.1 has two lanes a tile, so the timing generator must never
drive ``col_valid`` in two cycles in a row, and a row takes at least 1,040
cycles (about 43 frames a second at 3,072 rows), which is the
specification's 2,048/L + 16 cycles at two lanes. The four-lane form takes
a sample in every cycle, so ``col_valid`` may be high in every cycle of a
row, and a row takes 528 cycles (about 86 frames a second). In both forms
``row_sync`` must lead the first sample of its row by at least 14 cycles,
and the blanking between rows must be at least 16 cycles.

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
and shift, and compares the slacks against a limit of 100 ps. Recovery
counts as setup and removal as hold. The clock pins are compared in the
top's clock check instead. Crosstalk is not computed.

The port budgets in the SDC count from the register clock pin nearest the
mean arrival, which differs between the two views, so before the pins are
read the check states each budget again against the ideal clock edge, the
same in both. That moves the port paths' slacks by the clock's mean
arrival, so only their difference counts here.

Some ports are bounded only by ``set_max_delay -ignore_clock_latency``.
Such a bound can't be compared as it stands, because a view's check values
already hold the tile's own clock latency, which the bound leaves out of the
flat view. The check turns each of these bounds into a budget against the
ideal edge of the clock that captures the port's paths (or launches them,
for an output), with the period less the bound as the maximum and 0 as the
minimum. The clock is found from the paths before the constraints change,
and a port whose paths run on two clocks stops the session. Both views write
their budgets to ``budgets.tsv``, and the check can't run if the two differ.

.. list-table:: Bounds restated as budgets
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Bound
     - Budget, max and min
   * - func
     - ``rst_n``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 7.142 ns
     - 0 and 0 ns
   * - func
     - ``ring_rst_n``
     - ``ring_clk``
     - 50.0 ns
     - 0 and 0 ns
   * - func
     - ``scan_in[7]``, ``scan_out[7]`` (the ring chain)
     - ``ring_clk``
     - 7.142 ns
     - 42.858 and 0 ns
   * - shift
     - ``rst_n``, ``ring_rst_n``, ``col_*``, ``row_*``, ``pix_*`` (503)
     - ``ring_clk``
     - 50.0 ns
     - 0 and 0 ns

So the tiles' resets are now compared in func, the scan inputs of
``u_tile0`` and scan outputs of ``u_tile3`` in func, and ``col_data`` in
shift. In the flat
view the reset paths end in recovery and removal checks at the reset
synchronizers, and in the model view at the recovery values that the view
gives the reset pins as setup arcs.

Four groups of pins stay outside the comparison, and the check lists each
with its reason. The first two are untimed in both views, 43 pins in each
mode, and the check fails on any untimed pin that has no such reason.

.. list-table:: Pins not compared
   :header-rows: 1
   :widths: 34 40 13 13

   * - Pins
     - Reason
     - func
     - shift
   * - ``scan_mode`` and ``scan_en`` of every tile
     - held constant by case analysis (0 in func, 1 in shift)
     - 8
     - 8
   * - ``pix_valid`` of ``u_tile1`` to ``u_tile3``, the row bus out of
       ``u_tile3``
     - left unconnected in the top
     - 35
     - 35
   * - ``rst_n`` and ``ring_rst_n`` of every tile, hold only
     - the view has no hold arc at these pins
     - 8
     - 8
   * - ``rst_n`` and ``ring_rst_n`` of every tile, setup in shift
     - the view holds the func reset arcs only, and ``scan_mode``
       bypasses the synchronizers in shift
     -
     - 8

The view has no removal value at the reset pins because the tile's SDC
drops hold on its raw resets, so the tile abstract writes the recovery
value alone. The flat view does time removal there. These 32 checks (8 pins
in the four hold checks) are listed as not compared and are not counted
among the compared pins. The reset pins in shift are set aside for the
reason given below the table of results, 16 more checks.

We ran the check on the final databases of release 1.0 (those of
``c4b5130``, the same inputs as ``build/flat_s20``) into
``build/flat_modelports``. It
compared 1,877 pins in 14,984 checks and failed, with 16 checks over the
limit, all of them the reset pins in setup in shift at slow and typical.
With those pins set aside in shift, the same sessions give a pass: 1,877
pins compared in 14,968 checks, worst +0.088 ns, and 48 checks not
compared. The closing run of release 1.0.1 (``b192e50``) gave the same
counts, worst +0.088 ns at ``u_tile2/col_data[30]``. The tables below are
those of release 1.0.

.. list-table:: Model check on the final layout (``build/flat_modelports``)
   :header-rows: 1

   * - Mode
     - Check
     - Pins compared
     - Worst difference
     - At
   * - func
     - setup at slow
     - 1,877
     - +0.088 ns
     - ``u_tile2/col_data[30]``
   * - func
     - hold at fast
     - 1,869
     - -0.042 ns
     - ``u_tile1/pix_data[12]``
   * - func
     - setup at typical
     - 1,877
     - +0.055 ns
     - ``u_tile2/col_data[30]``
   * - func
     - hold at typical
     - 1,869
     - -0.039 ns
     - ``u_tile0/row_in_dgain[6]``
   * - shift
     - setup at slow
     - 1,869
     - +0.088 ns
     - ``u_tile2/col_data[30]``
   * - shift
     - hold at fast
     - 1,869
     - -0.042 ns
     - ``u_tile1/pix_data[12]``
   * - shift
     - setup at typical
     - 1,869
     - +0.055 ns
     - ``u_tile2/col_data[30]``
   * - shift
     - hold at typical
     - 1,869
     - -0.039 ns
     - ``u_tile0/row_in_dgain[6]``

Every compared pin agrees within 88 ps.
The view reads the larger setup slack by a median of 0.041 ns at slow and
the smaller hold slack by a median of 0.012 ns at fast. At typical the
same pins agree within 55 ps, for setup and hold alike. Shift gives the same
ranges as func to within 1 ps, with ``col_data`` now among them, except at
the reset pins. In the closing run itself the check still cut every port
path, and compared 1,588 pins within 76 ps at slow and fast alone
(``own_s19`` gave the same).

.. list-table:: View less flat slack at the tile pins, func (``build/flat_modelports``)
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
   * - scan hops (40)
     - -0.012 to +0.055 ns
     - -0.018 to +0.005 ns
   * - ``col_valid`` (4)
     - +0.029 to +0.038 ns
     - -0.011 to -0.010 ns
   * - ``col_data`` (272)
     - +0.032 to +0.088 ns
     - -0.021 to -0.012 ns
   * - ``rst_n`` (4)
     - +0.037 to +0.062 ns
     - not compared
   * - ``ring_rst_n`` (4)
     - +0.044 to +0.056 ns
     - not compared

The reset pins in shift differ because the view is written from the tile's
functional constraints. There ``scan_mode`` is 0 and each raw reset reaches
only the two flops of its synchronizer, so the view's recovery value at
``rst_n`` (-0.682 ns at slow) is that of ``u_core_reset_sync``. In shift
``scan_mode`` selects the raw reset at the synchronizer's bypass mux, and
``rst_n`` reaches all 1,639 core registers of the tile through the mux and
a chain of seven buffers. In ``u_tile0`` at slow the last of them
(``g_lane[0].u_lane/wb_word[61]``) sees the reset 3.2 ns after the tile
pin. The view knows nothing of that tree, so it reads a slack 3.160 ns
larger (52.332 ns against 49.172 ns flat). ``ring_rst_n`` reaches the four
ring registers through its own bypass mux, and there the view is off by
0.26 ns at slow and 0.16 ns at typical. The view is optimistic there, so the top's shift timing
with the views does not cover the reset trees inside the tiles. The tile's
own shift constraints bound those trees to 20 ns, and the flat slack is
still over 48 ns. The check therefore compares the reset pins in func
alone and lists them in shift as not compared, with this reason, until the
views also carry the shift reset paths and removal values.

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
sign-off runs. The closing run of release 1.0 predates that, so the
comparison was run afterwards on its files. In the closing run of release
1.0.1 it passed at every corner, every value within 1 part in 10,000.

Four-lane form
--------------

The four-lane form has the same ports, pin order and constraints as
release 1.0.1 on a wider outline (plan, "Four-lane form"), so a chip can take
either. ``make FORM=l4 views`` writes its views into ``build/views_l4/``
with their own ``MANIFEST.txt``: the tile's GDS, LEF and Liberty at slow,
typical and fast and SDC by mode, and the top's GDS, netlist, SPEF at each
corner and SDC by mode. The checks of the table above apply to them in the
same way, with these differences.

* The tile has an early Liberty view beside each corner's view
  (``cadc_tile/cadc_tile_{slow,typ,fast}_early.lib``), to be read for min
  analysis (``read_liberty -min`` in OpenSTA, or the min library of the
  corner in other tools). At four lanes ``pix_valid`` is the OR of the four
  lanes' registers, and a Liberty arc holds one delay, that of the latest
  path. The early view takes that arc from the earliest path, 0.13 ns
  (fast) to 0.35 ns (slow) shorter. Timed with the late views alone, the
  hold at the register that takes ``pix_valid`` reads that much too
  optimistic. Every other arc is the same in both views.

* The top's second layout meets timing at sign-off (``top_l4_s2``, setup
  +0.095 ns and hold +0.045 ns) and draws 235.4 mW on the workload, its
  tiles included. The third layout, with a buffer of its own at each SRAM
  clock pin, meets timing too (``top_l4_s4``, setup +0.138 ns and hold
  +0.023 ns), but its power, drop, DRC and LVS have not been run, and its
  views have not been written yet.
* The tile passes its sign-off (``tile_l4_s1``) apart from the checks that
  the testbench's ``access`` run holds open, and the views' own checks
  (flat timing, model against flat timing, the top's clock check) were run
  on the second layout as the run record says.
* Neither level is signed off, because the testbench's ``access`` run fails
  at four lanes on a stimulus check of its own, so coverage, mutants and
  the gate-level runs stay open.

Open for integration
--------------------

* Release 1.0.1 needs the longer row time above. The four-lane form is laid
  out but not signed off (section "Four-lane form").
* The model check leaves the reset pins in shift and removal at the reset
  pins uncompared, because the views hold neither (above).
* Neither GDS has metal fill, and the kit's density rules were run on
  neither level (sign-off notes "density was not checked"). Fill and its
  density check are left to the chip's assembly.
