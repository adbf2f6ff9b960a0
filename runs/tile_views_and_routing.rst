Tile views behind the top's clock buffers, and routing on the routed tile
=========================================================================

Both parts ran on copies of the present tile layout (variant ``base``) in
the variant folder ``f1``, with three threads. The base results were left as
they are.

DRT-1010 on the routed tile
---------------------------

The ECO trial on a copy of the routed tile stopped in its detailed route on
seven nets of the north edge, all of them outputs into a Metal2 pin::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(200.64, 407.82) end=(201.12, 399.84), layer Metal3 on net pix_data[9]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(132.96, 403.62) end=(133.44, 407.82), layer Metal2 on net wb_word[13]

We dumped the wire of ``pix_data[9]`` with ``dbWireDecoder`` from
``5_1_grt.odb`` (no wire yet), ``5_2_route.odb``, ``5_3_fillcell.odb``,
``5_route.odb``, ``6_1_fill.odb`` and ``6_final.odb``. It is the same in
every database from detailed routing on, ten orthogonal pieces as the router
wrote them, and the routed nets of the DEFs of ``5_2_route``, ``6_1_fill`` and
``6_final`` are identical. No stage of the tile's flow after detailed routing
(antenna repair, fill, the final report, the views) touches it::

   - pix_data[9] ( PIN pix_data[9] ) ( output308 X ) + USE SIGNAL
     + ROUTED Metal2 ( 200640 399840 ) ( * 407820 0 )
     NEW Metal2 ( 200640 399840 ) ( 201120 * )
     NEW Metal2 ( 201120 396900 ) ( * 399840 )
     ...

The wire changes inside the ECO session. ``extract_parasitics`` orders every
net's wire into one path from the driver to its loads, and the path of
``pix_data[9]`` then ends with a jog followed by the step into the pin, whose
end point carries an extension of 0::

   PATH Metal1 (389280 401520) Via1_YY (389280 395640) Via2_YX (216000 395640) (216000 396900)
        (201120 396900) Via2_YX (201120 399840) (200640 399840) (200640 407820 0)

The router's reader does not end a segment at a turn into such a point, so
it joins (201.12, 399.84) to (200.64, 407.82), the diagonal of the error. On
the north edge the last step into a pin often follows a jog, and the west,
east and south pins were not hit. The ECO script extracts before its repair
and again before it writes ``6_1_fill.odb``, so its output would stop the
next detailed route too. The fix belongs in that script, which is the top's.
It should extract in a session of its own, read the SPEF files with
``read_spef -corner`` in the routing session, and write the database before
any closing extraction. The tile's flow needs no change and no new route. The tile's
README now states the rule.

The proof is a minimal ECO on the copies: ``read_db``, ``global_route
-start_incremental``, the wire of one net (``_0002_``) destroyed,
``global_route -end_incremental`` and ``detailed_route -droute_end_iter 64``
on three threads. The second run read a database written after the trial's
own steps (both extractions at 1.12 and 0.88, ``remove_fillers``, repair,
which found nothing to change here, and the incremental global route). Five
of its seven nets are the trial's, ``pix_data[9]`` at the same coordinates.

==========================================  ==============================  =================================
Database                                    Parasitics in the session       Result
==========================================  ==============================  =================================
``6_final.odb``                             none                            finished, 0 violations, 6 min
written after the trial's extraction        none                            DRT-1010 on seven north nets
``6_final.odb``                             SPEF from a separate session    finished, 0 violations, 6 min
==========================================  ==============================  =================================

Clock edge at the tile's pins
-----------------------------

The views were written with an ideal edge at ``clk`` and ``ring_clk``. The
top will drive each pin from a buffer beside it, ``sg13g2_buf_16`` on ``clk``
and ``sg13g2_buf_8`` on ``ring_clk`` in its clock groups, and ``sg13g2_buf_16``
is also the platform's tree buffer. ``flow/cadc_tile/clock_edge.tcl`` drives
the pin capacitance of the tile's view plus 20 um of Metal4 (3.3 fF) from
that buffer, fed by an ``sg13g2_buf_16``, one corner per session
(``make cadc_tile-clock-edge``). The wire's 13 ohm would add about 1 ps and
is left out. The transitions are kept in ``rules.mk`` as
``TILE_CLOCK_EDGE_slow``, ``_typ`` and ``_fast``, and the target fails when a
setting differs from the computed value.

=======  ==========  ===========  ============  ================
Corner   ``clk``     load, fF     ``ring_clk``  load, fF
=======  ==========  ===========  ============  ================
slow     0.058 ns    95.5         0.030 ns      8.4
typ      0.038 ns    97.7         0.019 ns      8.6
fast     0.026 ns    100.3        0.012 ns      8.8
=======  ==========  ===========  ============  ================

``abstract.tcl`` sets these with ``set_input_transition`` after reading the
constraints. With ``CADC_ABSTRACT`` set, ``cadc_tile.func.sdc`` leaves out
every ``set_driving_cell``, so no driver's delay enters the arcs. The views
were written from ``f1/6_final.odb`` and its SPEF, each corner in its own
session, into ``f1``. The earlier views are reproduced byte for byte by the
same script without the edge and the present constraints, so they serve as
the figures before. Latencies are the ``min_clock_tree_path`` (earlier of
rise and fall) and ``max_clock_tree_path`` (later of the two), in ns.

=======  ===============  ===============  ===============  ===============
Corner   ``clk`` before   ``clk`` after    ring before      ring after
=======  ===============  ===============  ===============  ===============
slow     0.893 / 1.111    0.927 / 1.145    1.212 / 1.278    1.229 / 1.295
typ      0.588 / 0.732    0.607 / 0.751    0.767 / 0.809    0.777 / 0.818
fast     0.423 / 0.517    0.433 / 0.527    0.520 / 0.543    0.525 / 0.547
=======  ===============  ===============  ===============  ===============

At fast, ``row_out_black[0]`` (1 fF) goes from 1.008 to 1.018 ns rising and
from 0.935 to 0.946 ns falling, the same 10 ps as the clock pin. For
comparison, a fast view written with the SDC's ``sg13g2_buf_8`` driver kept
gave 1.037 ns and a latency of 0.543 ns, so a driver would have added about
20 ps more to every arc.

The views carry no derate. With the edge, ``report_clock_latency`` in the
slow session reads 0.927 to 1.145 ns on ``clk`` without the 5% derates and
0.881 to 1.203 ns with them. Part of the gap that the top's model check found
is that derate, which the top's own derates must cover.

Not run
-------

The base views were not rewritten, so the top reads the new edge only after
``make cadc_tile-abstract``. The top's model check was not run again on the
new views, and the ECO script was not changed or run with the fix. The
tile was not routed again, and sign-off was not run.
