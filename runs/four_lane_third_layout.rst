Four-lane top: SRAM clock pins and the early tile views
======================================================

The second layout of the four-lane top met timing at sign-off but missed two
of our own checks (record "Four-lane form: first synthesis, trial and first
layouts"): the tile model against flat timing at ``u_tile0/pix_valid``, and
the SRAM clock pins against their tile's ``clk`` pin. This record gives the
cause of each, the fix, and the third layout built with both.

The tile's ``pix_valid`` view
-----------------------------

At four lanes the tile's ``pix_valid`` is the OR of the four lanes'
``pix_valid`` registers, which stand across the tile. ``write_timing_model``
gives an output one arc for each clock, from the latest path to it, and the
top times hold with the same arc, so the view read the hold at the top's
relay register from the far lane. The spread between the earliest and the
latest path to the pin, as the abstract session now logs it::

   [INFO FLW-0927] pix_valid from clk: earliest path 0.134 ns (rise) and 0.118 ns (fall) ahead of the latest.   (fast)
   [INFO FLW-0927] pix_valid from clk: earliest path 0.218 ns (rise) and 0.185 ns (fall) ahead of the latest.   (typ)
   [INFO FLW-0927] pix_valid from clk: earliest path 0.353 ns (rise) and 0.314 ns (fall) ahead of the latest.   (slow)

The model check had found the view 0.130 ns (fast) and 0.213 ns (typical)
too optimistic there. Two arcs on one pin in one Liberty file do not help,
because OpenSTA keeps only one timing group for a pair of pins and a role.
So the four-lane tile now has an early view of each corner
(``cadc_tile_CORNER_early.lib``), the same view with each spreading
clock-to-output arc taken from the earliest path, for min analysis
(``read_liberty -min``). The model check reads it where it exists. Only
``pix_valid`` spreads by more than 1 ps, and the three normal views came out
byte for byte as before. On the second layout, with nothing else changed,
the check then passed: 1,877 pins in 14,968 checks, worst +0.077 ns at
``u_tile0/coef_word[33]`` (setup, shift, slow), and ``pix_valid`` within
0.011 ns.

The top's flow reads the late views alone, so its own hold repair still
sees the optimistic ``pix_valid`` arc. Flat timing covers that path, and on
the second layout its hold at fast was +0.286 ns.

SRAM clock pins
---------------

The tree builder drove the eight SRAMs of each row from three leaf buffers
over wires of about 1.2 mm, for example::

   max_length9231  0.15 pF   g_bank[15], g_bank[12], g_bank[11]
   max_length9228  0.14 pF   g_bank[5], g_bank[2], g_bank[1]

The ECO brings each SRAM group's mean to its target, but within a group the
pins spread by 0.24 ns, and the middle banks 6 to 9, near the leaf buffers,
came earliest (0.35 to 0.41 ns before their tile's pin).

Reading the groups also showed that ``clock_groups::sinks_below`` counts
antenna diodes as sinks. On the second layout the tiles' group held
``ANTENNA_189/A`` at 2.378 ns beside the four tile pins at 3.10 to 3.18 ns,
so its mean read 2.990 ns. The SRAM groups, which aim at that mean, were
aimed about 0.15 ns early. This holds for the release's top as well, whose
clock check passes, and it is left as it is, because a change there would
move the release's layout.

First try, in the ECO alone (not kept). The ECO put a buffer of its own
before each early SRAM pin, with delay cells ahead of it, sized on the
routed arrivals. Every pin met its tile's within 0.05 ns on the ECO's
estimate, but the leaf wires that now ended at the new buffers were routed
again, and one came back at 0.34 pF instead of 0.15 pF. After the ECO's
extraction the pins were 0.041 to 0.537 ns late, and hold at the SRAM inputs
missed by 0.245 ns.

Second try, the third layout. Each SRAM pin gets its buffer after the tree
(``clock_srams.tcl``), the sixteen are levelled on placement parasitics and
again on the global routes (``route_srams.tcl``), and the ECO sets each one
against its own tile's pin by resizing, adding or taking out delay cells
below the top cell of its chain (``sram_clock.tcl``), so that no leaf wire
is touched. At the tree and at global routing the sixteen came within
0.05 ns of each other::

   [INFO FLW-0974] g_bank7_clock_driver: 5 delay cells, mean arrival 4.074 ns against 4.034 ns.
   [INFO FLW-0974] g_bank8_clock_driver: 4 delay cells, mean arrival 3.995 ns against 4.034 ns.

The ECO's report then failed three times on PSM-0069, each time on
``g_bank9_clock_driver_delay_cell_3``, whose VDD pin lay on the VSS rail.
A delay cell is made in the orientation R0 at its root's row, and the
detailed placer does not turn a cell it leaves in place. Setting the
orientation was not enough, because ``setOrient`` turns a cell about its
origin and so put it one row low. And the trim had taken that cell out and
put a new one back under the same name and master, so the ECO did not count
it as touched, and the placer neither legalized nor turned it. The ECO now
counts a cell as touched when its master or its place changed, and puts
every touched cell in its row's orientation on its row. The release's ECO,
run again after each of these changes, gave the same database byte for
byte.

The third layout
----------------

The third layout was built from the tree on (``make FORM=l4 cadc_top-eco``,
tree 120 s, global routing 494 s, detailed routing 1,508 s, finish 181 s).
Its first ECO met setup and hold on its own extraction, and the SRAM pins
came out as follows against their tile's pin (ECO's extraction, slow)::

   [INFO FLW-0999] g_bank\[1\].u_bank.u_macro/A_CLK: 3.603 ns, +0.215 ns from u_tile0/clk.
   [INFO FLW-0999] g_bank\[15\].u_bank.u_macro/A_CLK: 3.290 ns, -0.023 ns from u_tile3/clk.

Thirteen of the sixteen were within 0.15 ns. Banks 1, 2 and 9 stayed
+0.171 to +0.215 ns late: their chains had only the top cell, which the
trim leaves on the leaf wire, or the trim ended between two sizes.

Sign-off timing of that ECO missed hold at three data pins of bank 2's SRAM
by 0.008 ns at fast, in both modes, and flat timing missed by 0.018 ns
(func fast), since the late SRAM pins eat into the 0.34 ns hold time of the
SRAM inputs. The ECO's hold margin for this form is now 0.05 ns instead of
0.03 ns. Run again with it, the ECO routed 404 nets and sign-off
(``top_l4_s4``: corners, parasitics, slack, clocks, electrical, routing,
antennas, placement) passed:

======================  ==================  ==================
Figure                  Second layout       Third layout
======================  ==================  ==================
setup, slow             +0.095 ns           +0.138 ns
hold, fast              +0.045 ns           +0.023 ns
clock skew (sign-off)                       0.409 ns
port skew                                   0.170 ns
cell area               see ``top_l4_s2``   419,464 um2
======================  ==================  ==================

The top clock check on the third layout (``build/flat_l4_s4``, flat at
slow), against the second layout:

=====================================  ====================  ====================
Item                                   Second layout         Third layout
=====================================  ====================  ====================
SRAM pins against their tile's pin     -0.413 to -0.097 ns   -0.055 to +0.182 ns
clk insertion                          4.277 ns              4.472 ns
core skew                              0.535 ns              0.481 ns
tile clk pins, spread                  0.092 ns              0.084 ns
ring mean against core mean in shift   0.209 ns              0.200 ns
=====================================  ====================  ====================

Fifteen of the sixteen SRAM pins are within 0.15 ns, and bank 1 is over at
+0.182 ns, so the check still fails, on that one pin. Its chain holds only
the cell on the leaf wire, so the ECO cannot make it earlier without
routing that wire again. A next attempt would level the SRAM pins at global
routing against their tiles' pins instead of against each other, so that
the ECO is left only small steps in both directions.

Flat timing on the third layout passed: setup +0.316 ns (func, slow), hold
+0.023 ns (func, fast), where the ECO at the old margin had -0.018 ns. The
model check on it was still running at landing.

Not run on the third layout before landing: sign-off's DRC, LVS, grid,
power, static drop, and the bench and gate-level runs on its netlist, and
the views. The floorplan check, the scan flush through the 8 chains, the
channel check and the TopMetal2 check passed on the ECO before the margin
change, whose cells and wires differ only in the hold repair.
