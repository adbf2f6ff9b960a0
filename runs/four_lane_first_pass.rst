Four-lane form: first synthesis, trial and first layouts
========================================================

The four-lane form is built with ``make FORM=l4`` from the release's RTL
and its own size package. Every figure here comes from this checkout's
build folder on this machine.

First synthesis
---------------

``make count`` gave the form's first count, ABC's buffers left out::

   level                  copies    cells  ABC buffers   placed  flops   area um2
   cadc_tile, 4 lanes          4    22660         1569    21091   2025     271839
   cadc_top                    1    13460         1046    12414   3444     249499
   placed cells in all, counting each copy: 96778

That is 21,091 cells a tile against the estimate of 17,000 and 12,414 in the
top against 12,000. The two-lane count of the same run, 14,095 and 12,455
(68,835 in all), is the release's. With scan flops swapped in, the tile's
cells take 301,199 um2 at the floorplan, which sets the outline (plan,
"Four-lane form"): core 988.80 by 491.40 um, 130 rows at 61.99%, die
990.72 by 498.96 um, and a top of 4,218.24 by 1,054.62 um, 4.00 to 1.

The synthesized netlists of the two-lane form are byte for byte those of
release 1.0 (``make release-netlist-check``), so the release's RTL and
flow are untouched by the form.

Trial
-----

Both levels were placed first, with scan flops, clock gates, 5% derates and
0.2 ns of setup uncertainty at slow and ideal clocks.

================================  ==========  ==========================================
Run                               WNS slow    Worst endpoint
================================  ==========  ==========================================
tile placed                       +0.04 ns    ``g_lane[1].u_lane/wb_word[18]``
top placed, tile views placed     -0.027 ns   ``u_row_ctrl.take[0]`` from ``row_sync``
================================  ==========  ==========================================

The every-cycle lane input (``issue_sample``) had +0.14 ns, and the bank and
credit paths of the top over 1 ns. The top's miss came from a ``buf_1`` at
the ``row_sync`` pin driving 0.17 pF at placement, which repair was expected
to cover. Nothing in the trial called for an RTL change, so the form keeps
the release's RTL.

Tile
----

The first full pass of the tile routed with no violation in 1,163 s
(global route without overflow, Metal2 at 72%). Its sign-off run
(``tile_l4_s1``) passed every check apart from those that the bench's
access run holds open (bench, coverage, mutants, gate-level runs) and the
record:

=====================  ==============
Figure                 ``tile_l4_s1``
=====================  ==============
setup at slow          +0.225 ns
hold                   +0.063 ns
power, workload        35.31 mW
cell area              348,620 um2
DRC, LVS, antennas     clean
static drop            within 1%
=====================  ==============

The own checks on this layout passed: the floorplan (45 items), the scan
flush (five chains), clock insertion 1.274 ns and skew 0.228 ns, and 39
hold buffers (0.17% of the cell area). The hold buffer check's bad case,
1,500 added cells, came to 6.73% of this larger tile and no longer failed,
so it now adds 2,500 cells, which fail both forms.

The tile's views set the edge at its clock pins from the top's pin
buffers. With the four-lane tile's pin loads that is 0.062, 0.040 and
0.027 ns on ``clk`` at slow, typical and fast, against the release's
0.058, 0.038 and 0.026 ns, so the rules now hold the value of each form.
The first top layout was built on views written with the release's values.

Top, first layout
-----------------

``make FORM=l4 cadc_top-eco`` built the top from synthesis in 60 minutes
on 8 threads: global placement 160 s, global route 327 s with no overflow
(Metal3 at 32%), detailed route 1,949 s with no violation, and the ECO 643 s.
After the tree, core registers arrived at slow from 3.96 to 4.47 ns. The
ECO found the routed layout at -0.398 ns setup (feeder state registers)
and -0.130 ns hold, and left it at +0.086 and +0.051 ns on its own
estimate, with 55 nets routed again and no violation.

Sign-off (``top_l4_s1``) passed placement, routing, antennas, LVS, the
grid and static drop, power, the electrical limits, clocks and port skew,
crossings and equivalence. It missed setup on four endpoints::

   fail setup/func/slow_1p08V_125C: -0.091135 ns (at least 0), row_sync to
   u_row_ctrl.take[1]$_DFF_PN0_/D; 4 of 8549 endpoints miss, by 0.3152 ns in all

The ``row_sync`` pin closes the take window within its own cycle. At four
lanes the take registers and their window logic sit in the channel between
tiles 0 and 1 (x = 1,115 um), beside the path to the ``col_valid`` pin in
the middle of the south edge, 1.1 mm from the ``row_sync`` pin::

   input4172/X (sg13g2_buf_1)    0.009 pF  0.060 ns slew  0.134 ns
   place8517/X (sg13g2_buf_2)    0.303 pF  0.792 ns slew  0.602 ns
   _12735_/Y   (sg13g2_nor2_1)   0.038 pF  0.743 ns slew  0.902 ns

Timed on the ECO's own parasitics the same path had -0.047 ns, so the ECO
sized nothing on it. The fix is in the top's flow for this form: before
placement repair, the buffer at the ``row_sync`` pin becomes a ``buf_8``
(``flow/cadc_top/port_drivers.tcl``), so that the 1.1 mm net is driven
strongly from the pin. The second layout is built with that and with the
tile views at the form's own clock edges.

The first layout's DRC deck was stopped after 105 minutes, once the second
layout was in sign-off. By then its main, back-end and well parts and four
of the six parts of the kit's extra rules had ended with no marker. The
two longest extra parts had not ended.

Top, second layout
------------------

The second layout (``make FORM=l4 cadc_top-eco`` at ``00c6b31``) took 66
minutes from synthesis. The buffer at the ``row_sync`` pin is now a
``buf_8``::

   [INFO FLW-0951] input4172 at the row_sync pin is a sg13g2_buf_8.

After the tree the worst setup at slow was +0.15 ns on placement
parasitics, and the take registers no longer appeared among the worst
endpoints. Global routing ended without overflow and detailed routing with
no violation (1,928 s). On the routed layout the west strip's clock group
arrived 0.43 ns after the others (4.456 against 4.039 ns at slow), so the
layout entered the ECO at -1.082 ns setup and -0.397 ns hold. The ECO
trimmed the groups to within 0.02 ns of their target, sized two feeder
gates, added 44 hold buffers and routed 135 nets again, which left
+0.095 and +0.038 ns on its own estimate.

Sign-off of the second layout (``top_l4_s2``, and ``top_l4_rec`` with
``--record`` on the same database) met setup and hold in both modes at every
corner, +0.095 ns and +0.045 ns, and passed the electrical limits, clocks
and port skew, placement, routing, antennas, LVS, the grid, static drop
(VDD 0.14%, VSS 0.20%) and power (235.4 mW). What stays open is the
bench's ``access`` run and the checks that need it.

The own checks on the second layout:

======================  ========================================================  =======
Check                   Result                                                    Verdict
======================  ========================================================  =======
floorplan               75 items, outline 4.00 to 1                               pass
scan flush              8 chains, 2,216 shift cycles                              pass
channels                widest 29.76 um                                           pass
TopMetal2 spacing       widest line 4.50 um                                       pass
flat timing             setup +0.202 ns (func slow), hold +0.005 ns (shift fast)  pass
model check             1,877 pins in 14,968 checks; 1,876 within 0.077 ns,       fail
                        ``u_tile0/pix_valid`` hold +0.130 ns fast, +0.213 typ
top clock check         insertion 4.277 ns, skew 0.535 ns, ring -0.209 ns in      fail
                        shift; SRAM pins 0.097 to 0.413 ns before their tile's
======================  ========================================================  =======

Every bad case failed as it must. The model check's miss is a limit of the
view. At four lanes ``pix_valid`` is the OR of the four lanes' registers
across the tile, and the view gives the pin one clock-to-output arc, that of
the longest path, so its hold is that of the far lane. At two lanes the
spread of two lanes stays within the limit. The clock check's miss is the
spread of the SRAM clock groups: the ECO meets each group's mean, but over
the wider die the SRAM pins of one group differ by 0.24 ns, and the four
middle banks come earliest. Both are listed in ``signoff/pending`` for the
next layout.
