Column ADC back end: plan and specification
===========================================

The block turns the raw codes of 4,096 column converters into 14-bit pixels
for a 12.6-megapixel sensor, at 140 MHz on IHP SG13G2. Each column has an
incremental coarse converter and a SAR residue stage south of the block.
For every row and column we get a reset sample and a signal sample, each a
7-bit coarse count, a 9-bit residue code with one redundant bit, and the sign
of the dither that was injected in the coarse phase. The block scales the
coarse count by the column's inter-step gain, removes the dither, adds the
residue, subtracts reset from signal, applies black level and digital gain,
and saturates. A background loop tracks each column's gain.

The design has two levels. ``cadc_tile`` serves four bank slots with two
lanes (section "Two-lane form") and is hardened once and placed four times
(``u_tile0`` to ``u_tile3``, west to east).
``cadc_top`` holds the tiles, sixteen 256x32 SRAM banks with their feeders,
the port registers and the ring controller. The ports and registers are
specified in the interface page, which this plan does not repeat.

Lane arithmetic
---------------

All values are two's complement or unsigned integers. A value in Qm.4 has
four fraction bits (16 counts per residue LSB).

=========  ===========  ======  ========================================
Name       Format       Bits    Source
=========  ===========  ======  ========================================
``c``      unsigned     7       coarse count of the sample
``r``      unsigned     9       residue code of the sample
``d``      1 bit        1       dither, 1 for the positive step
``G``      unsigned     18      column gain, Q14.4, nominal 4096 (256.0)
``B``      signed       16      black level, Q12.4
``K``      unsigned     12      digital gain, Q2.10, 1024 is 1.0
``v``      signed       26      sample value, Q.4
``p``      signed       27      pixel before digital gain, Q.4
``q``      signed       38      product ``p * K``
``y``      unsigned     14      pixel
=========  ===========  ======  ========================================

For each sample the lane computes

.. code-block:: text

   v = c * G + 16 * r - (d ? +1 : -1) * (G >> 2)

and for each column, from its reset sample ``v_r`` and signal sample ``v_s``,

.. code-block:: text

   p = v_s - v_r - B
   q = p * K
   y = min(max((q + 2**14) >> 15, 0), 16383)

The shift is arithmetic, so ``(q + 2**14) >> 15`` rounds half up once. None
of the intermediate values can overflow its width. The extremes are
``v`` from -65,535 to 33,365,872, ``p`` within plus or minus 33,464,175 and
``|q|`` below 2**37. With ``K`` at 1.0 one pixel LSB is two residue LSBs,
so the full coarse range of 127 steps of 256 LSBs maps to about 16,256.

Example: ``c`` = 10, ``r`` = 200, ``d`` = 1 and ``G`` = 4096 give
``v`` = 40,960 + 3,200 - 1,024 = 43,136. With a reset sample of
``c`` = 0, ``r`` = 130, ``d`` = 0 (``v_r`` = 2,080 + 1,024 = 3,104),
``B`` = 0 and ``K`` = 1024, ``p`` = 40,032 and ``y`` = 1,251
(40,032 / 32 = 1,251.0).

Background calibration
----------------------

The converters inject the dither in the last coarse cycle, after the last
comparison, so it moves the residue and not the coarse count. The analog
dither is a quarter of the true inter-step gain ``S``. If the lane uses
``G``, each sample keeps an error of ``(S - G) / 4`` in ``v`` with the sign of
``d``. To see that error we need a value whose scene content is known, and
the reset sample is one: it carries no light, sits at the column's reset
level in every row and has no coarse error that changes from row to row. So
we correlate the dither of each reset sample with the deviation of ``v_r``
from a running reference of the lane's reset values. The scene never enters,
and the loop works the same on lit and dark rows.

Each lane keeps a reference ``m`` (26-bit signed) for each bank slot that
it serves. For every reset sample that it takes, the lane computes

.. code-block:: text

   e = clamp((v_r - m) >> 3, -64, 63)
   t = d_r ? 2*e + 1 : -(2*e + 1)
   m' = m + (e >> 1)

where ``d_r`` is the reset sample's dither and the shifts are arithmetic.
The deviation ``e`` is counted in steps of 8 counts and clamps at -512 and
+504 counts (about 32 LSB). The term is a quarter of the deviation
made odd, so it stays within plus or minus 127. ``m`` still moves a
sixteenth of the way towards ``v_r``, but by 32 counts at most, so one
column far from its neighbours moves it by 2 LSB and not by a sixteenth of
its distance. At two lanes a lane keeps one ``m`` for each of its two bank
slots. The first reset sample of each slot after a core reset loads that
slot's ``m = v_r`` and gives ``t = 0``. From then on ``m`` follows
every reset sample that the lane takes, across rows, so the first column of
a row gets its term like any other. The term counts for the column's word
only when its signal sample is taken too.

For example, with ``m`` at 3,105 a reset value of 3,088 (17 counts below)
gives ``e = -3``, a term of +5 for a negative dither and -5 for a positive
one, and ``m`` moves to 3,103.

The column's word is then updated, when the row's calibration enable is set:

.. code-block:: text

   a1 = (d_r != a[0]) ? clamp(a + t, -8192, 8191) : a
   if cal_step:  G' = clamp(G + sign(a1 >> 1), 0, 262143);  a' = a1 & 1
   else:         G' = G;  a' = a1

Bit 0 of the accumulator records the dither of the last term that it took,
and bits 13 to 1 hold the sum of the dither-signed deviations. An odd term
updates both at once. A term counts only when its dither differs from bit
0, so the counted dithers of a column alternate and about every second row
counts. A fixed offset of the column's reset level then cancels within each
pair of counted terms. The step looks at the sum alone and keeps bit 0, so
the alternation runs on across steps. Two cases break the alternation
for one row, and both are rare. At the clamp the result is 8,191 or -8,192
whatever the dither, so bit 0 then holds 1 or 0 and not the term's dither.
The term of 0 after a core reset counts when the dither differs and leaves
bit 0 as it was. With the enable clear the word is
written back unchanged and ``m`` still follows the reset values.
``sign(0)`` is 0. Between two steps the accumulator takes at most one term
a row, at most 127 each. That is 64 terms while frames run without
``row_first``, at most 8,129 with bit 0, but a ``row_first`` restarts the
count, so across a frame boundary up to 63 more rows can add up before the
next step (120 rows in a frame of 3,000 rows). A word that misses its step
row keeps its sum for another 64 rows, which happens when the row with
index 63 runs with the calibration enable clear or ends before the column's
signal sample. Since about every second row counts, a column must be roughly half off before it reaches the limit. The
accumulator then saturates, as it also does when a host writes a word near
the limit through the bank access.

The lane removes the dither with ``G >> 2``, so ``G`` values that differ
only in their two low bits leave the same dither error, and the loop
resolves ``G`` to a window of four LSB around ``S``, not to one.

The top counts rows: at each ``row_sync`` the row index ``n`` becomes 0 when
``row_first`` is high and ``(n + 1) mod 64`` otherwise, starting from 0 at
core reset. ``cal_step`` is set for a row whose index is 63. A gain that is
too low leaves positive errors on positive dither, so the accumulator grows
and the gain steps up. The gain moves at most one LSB every 64 rows, so a
column that starts 1% off (41 LSB) needs at least 2,624 rows. Were every
row counted, a fixed offset of a column's reset level would enter every term
with the dither's random sign. At 3 LSB it adds about 380 counts of noise to
the sum of 64 terms, against 16 counts for each LSB of gain error, and about
5% of the columns were still more than 12 LSB off after 6,400 rows (design
review table, T1). With
the counted dithers alternating, the offset leaves at most one term in a
sum, and what is left is the reset noise. The loop then settles within a
few LSB whatever the offset, as long as the deviation stays inside the
clamp of 512 counts (32 LSB). A column whose reset level lies further out
gets clipped terms and keeps about the gain it has. The model holds the rule
to tests that start 1% high and 1% low, with 3 LSB rms column offsets, 1 LSB
of noise on the reset level and one column four coarse steps above the
others (model page, results).

Pipeline
--------

=====  ================================================  ======
Stage  Work                                              Edge
=====  ================================================  ======
S0     tile input register, free-running clock           1
S1     ``c * G``, residue and dither term as partial     2
       products, reduced to two rows
S2     final add, ``v``                                  3
S3     ``v_s - v_r - B``, or ``v_r - m`` for a reset     4
       sample, and the column's word update into the
       write-back register
S4     ``p * K``, first half, and for a reset sample     5
       its term ``t`` and the step of ``m``
S5     ``p * K``, second half                            6
S6     round, saturate, pixel register                   7
T1     pixel relay register in the top, strip B          8
T2     pixel port register                               9
=====  ================================================  ======

The edges are those of a lane's first sample in a bus cycle. At four lanes
a signal sample that is on the pins in cycle ``X`` gives its pixel on
``pix_data`` in cycle X+9, against the limit of 13. Its column's reset
sample came in cycle X-1 or earlier, so ``v_r - m`` was in S3 by edge X+3
and the term can be formed from it there. The word update reads the term
as the signal sample enters S3, and the updated word leaves the tile at
edge X+4. The two-lane form adds a cycle (section "Two-lane form").

A lane takes its word from the queue with the reset sample, holds it for the
signal sample and updates it as soon as the term is known. The reset and
signal phase is kept by the lane from the order of taken samples, restarting
at each ``row_sync``. S0 and everything that must see a ``row_sync`` (the
queue, credits, phase, the row bus and the pending set) run on the
free-running clock. S1 to S6 run on the lane's gated clock.

A ``row_sync`` loads the set of its row into a pending register in each
tile. When the row's first sample is taken into S0, the pending set moves
into an active set, which every stage reads from then on: black level in
S3, the calibration enable and ``cal_step`` in the word update and digital
gain in S4. The take rule leaves at least 14 cycles between the last sample
of one row and the first of the next, and a sample has left S6 eight cycles
after it was taken, so the active set never changes under a sample of the
row before. The active set is needed because a very short row can be
followed so soon by the next ``row_sync`` that the pending register changes
before the row's last sample has passed S6.

The lane's clock gate is open while ``row_blank`` is low or any of S0 to S6
holds a sample. It is closed in blanking once the pipeline is empty. The
gate cell has a test enable that ``scan_mode`` drives.

Two-lane form
-------------

``LANES`` can be 2 or 4. For 3 the elaboration stops with a message, since
twelve lanes cannot share the sixteen samples of a bus cycle evenly. At 2,
lane ``j`` of tile ``t`` takes samples 4t+2j and 4t+2j+1 and the words of
banks 4t+2j and 4t+2j+1. It processes the first sample in the cycle after
S0 and the second one cycle later, so the bus may be valid at most every
second cycle, and a row takes 1,040 cycles instead of 528. At 4, lane ``j``
takes sample 4t+j and the words of bank 4t+j, one sample a cycle, so the
bus may be valid in every cycle of a row.
The tile's ports are the same in both forms.

The count at the first synthesis decides ``LANES``: whichever form comes
nearer 80,000 placed cells in all (four tiles and the top, ABC's buffers
left out) is built. The lanes came out larger than the estimate of 17,000
cells a tile. At 4 lanes the block had 98,331 cells and at 2 it had 71,055
(runs page, first synthesis), so the rule picks 2 and the design is built
with ``LANES = 2``. A row then takes 1,040 cycles, about 43 frames a second
at 3,072 rows. That meets the specification's row time of 2,048/L + 16
cycles at the built lane count, while the planned 528 cycles (86 frames a
second) needs four lanes.

Release 1.0.1 is this two-lane design. The four-lane form is now hardened as
a derivative, a faster speed grade with an outline of its own. It is the
same RTL elaborated with ``LANES = 4``, and its sign-off names are
``cadc_tile_l4`` and ``cadc_top_l4``. Its modules, ports, clocks, modes,
port budgets and targets are those of the release, and its sizes and
floorplan are given in section "Four-lane form".

At 2 lanes a bank gives a word at most every fourth cycle. The word four
words later is then needed at e+16 in the credit loop of the next section,
so the loop has nine cycles to spare. The second sample of a lane runs one
edge behind the table above, so the updated words of a lane's two slots
leave the tile at X+4 and X+5. The pixel of the first sample waits one
cycle for the second, so the 16 pixels still leave together, at X+10 on the
pins.

Banks and feeders
-----------------

Bank ``b`` is one ``RM_IHPSG13_1P_256x32_c2_bm_bist`` behind the wrapper
``cadc_bank``, with the BIST pins inactive, ``A_DLY`` tied to 1 and all bit
masks set. Its read data is captured by a register beside the pins with no
logic between. The bank serves tile ``t = b / 4`` and slot ``k = b mod 4``.

A slot bit alternates every cycle. Each feeder keeps its own copy, and all
copies leave reset together, so every bank reads in the same cycles. A bank
starts a read only in a read slot and a write only in a write slot, so each
bank moves one word each way every second cycle. That is exactly a lane's
demand at four lanes and the full rate, so the queue gains no slack within
a row. The feeder drives the macro from registers.

The feeder keeps a queue of four words in the lane full. It starts with four
credits, spends one per read and gets one back with each ``coef_credit``. A
word popped in the cycle after its reset sample enters S0 (edge ``e``) is
replaced at the latest at edge e+7, in either slot phase:

=================================  ==========
Step                               Edge
=================================  ==========
pop, credit register in the tile   e+1
credit counted in the feeder       e+2
read address register (slot wait)  e+3 or e+4
macro reads                        e+4 or e+5
capture register                   e+5 or e+6
queue                              e+6 or e+7
=================================  ==========

At four lanes the word four words later in the same bank (column c+64 for
column c) is needed at e+8, so one cycle is left. Gaps in ``col_valid`` only
add slack. A three-word queue would need its word at e+6 and so be one cycle
short in one slot phase.

The word of a ring access goes west to the ring core through one register
above each tile. The register of tile ``t`` takes the capture registers of
its four banks, each gated by its feeder's served flag, ORed with the
register of tile t+1. Banks that serve nothing add zeros, so no select is
needed, and the served flag travels beside the word in a register of its
own. A word from a bank of tile ``t`` passes t+1 stages, and no stage spans
more than about one tile pitch (930 um). For bank 13, read at edge M, the
capture register holds the word from M+1, the registers of tiles 3 to 0
from M+2 to M+5, and the ring core's read-data register from M+6.

Rows and the feeder sequence
----------------------------

Only the feeder's row sequence may touch a word of the next row, and it does
so in this order: flush, drain, bank access, prefetch. The ``row_sync`` of
cycle R is in the top's port register at edge R+1 and in tile ``t``'s row
bus register at edge R+t+2, and that tile's queues are empty from edge
R+t+3. Pushes at that edge are lost.

1. Flush. From edge R+2 every feeder stops reading and drops any read still
   in flight, so no word read for the old row reaches a queue after its
   flush.
2. Drain. The feeder of tile ``t`` waits until edge R+t+4 and then until
   ``coef_busy`` is low, no ``wb_valid`` is on the tile's pins and its own
   write path is empty. ``coef_busy`` is high while the slot's queue holds a
   word or the lane holds a word whose write-back has not left, and it
   stays high through the cycle of that ``wb_valid``. So the last
   write-back of a row is always captured, and goes to the bank ahead of a
   pending access to the same word.
3. Access. A pending bank access for this bank is performed in the next
   slot of its kind.
4. Prefetch for an accepted row. Credits are set to four and word 0 is
   read in the next read slot.

After the last word of a row is read the feeder reads nothing more until the
next ``row_sync``. Once the last write-back has been written (``coef_busy``
low), an access may be served at any time. So a host can write the banks
while rows are stopped.

The least lead of ``row_sync`` follows from the worst case, a read access
to a bank of tile 3 with cycle R in a write slot. Tile 3's feeder may issue
from cycle R+6 on, for its input registers at R+7 (R+t+4). Cycle R+6 is
then a write slot too, so the access waits for the read slot of R+7 and is
in the SRAM input registers at edge R+8. Word 0 follows in the next read
slot, with its read address register at R+10, and it is in the queue from
edge R+13. A reset sample that entered S0 at edge R+13 would
still find it, so the first sample could be on the pins at R+12. The take
rule opens at R+14, which leaves two cycles of margin. No other tile, access
kind or slot phase brings word 0 later, and neither does a row whose last
sample came in cycle R itself.

At four lanes the 16 idle cycles of minimum blanking must hold the drain of
the last write-backs, the access and the refill of the queue. The table
counts them for that worst case, with the last signal sample of the row on
the pins at X and ``row_sync`` at X+3, the latest that minimum blanking
allows. Edges are counted as in the credit loop of "Banks and feeders".

==============  ===================================================================
Edge            Event
==============  ===================================================================
X+4 (R+1)       last write-back leaves the tile, ``row_sync`` in the top's port
                register
X+5 (R+2)       write-back in the feeder's buffer, reads stop, credits set to four
X+6 (R+3)       write-back in the SRAM input registers (write slot), written at X+7
X+8 (R+5)       ``row_sync`` in tile 3's row bus register
X+9 (R+6)       tile 3's queues empty and its drain wait over, write slot
X+11 (R+8)      access in the SRAM input registers (issued in the read slot of
                X+10), feeder in its row state
X+12 (R+9)      macro reads the access word
X+13 (R+10)     word 0 in the read address register
X+15            word 1 in the read address register, word 0 in the capture register
X+16 (R+13)     word 0 in the queue
X+17, X+19      words 2 and 3 in the read address register
X+18            first reset sample in S0 (on the pins at X+17), pops word 0
==============  ===================================================================

Words 1 to 3 reach the queue at X+18, X+20 and X+22, and the reset samples
of groups 1 to 3 pop them at X+20, X+22 and X+24. So each of the four
prefetched words arrives two cycles before it is needed, and from the fifth
word on the credit loop of "Banks and feeders" takes over. At two lanes the
second slot's write-back leaves the tile at X+5 and is written at X+9 at the
latest, and the rest of the count is the same.

Bank initialization
-------------------

After a core reset the feeders write ``{4096, 0}`` (gain 256.0, clear
accumulator) to all 256 words of every bank, one write slot per word, which
takes 512 cycles. Only then does the core raise its initialized level, at
the 514th edge after ``rst_n`` rises, or the 515th when the release
resolves one edge late: two edges for the reset synchronizer, 511 for the
256 writes at every second edge and one for the level's register. Rows are
accepted once this level and a received configuration set are both high at
a ``row_sync``.

Configuration ring controller
-----------------------------

The controller sits in the top's west strip on ``ring_clk`` behind the port
registers. It is the ring's only node that reads frames. It delays the ring
by 9 cycles and forms the read frames on the way, so it can check the CRC of
a frame before the first CRC bit leaves and force that CRC to fail. Each
tile adds one register stage, and the port registers add one each, 15 cycles
in all.

The staged set, the access registers and the flags are in the ring domain.
Three level handshakes cross to the core: the set, the bank access and the
clear of the core's flags. Each carries held data that is loaded in the ring
domain before its request rises and has no asynchronous reset, so a ring
reset cannot change it under a capture. The request has the ring reset, and
the core captures on the synchronized request. The core returns an
acknowledge level, which the ring synchronizes. The core's initialized
level, its ``core_ready``, its four flags and its request for a set
(``cfg_need``, high from the end of bank initialization until a set arrives)
cross as synchronized levels. A bank access crosses once. The core raises
its acknowledge at the edge at which its read-data register takes the word
from the stages above the tiles (section "Banks and feeders"). The read data
comes back in held registers that the ring loads on the synchronized
acknowledge.

When the ring sees the initialized level fall while an access is busy, it
drops the request and ends the access as refused. The core takes a request
only while initialized, so an access is never served across a core reset.
A core reset clears the served flags of the stages, so a word still in them
is dropped without an acknowledge. The read-data register has no reset and
keeps the last word.

Resets and their least length
-----------------------------

Each level synchronizes each reset on its own clock with two flip-flops
(asynchronous assertion, release on the clock). ``scan_mode`` bypasses the
synchronizers. A tile never takes a synchronized reset from across the die.
The least length of 4 cycles of the reset's own clock covers the
synchronizers. Nothing else depends on the length. The other domain sees a
reset only through the handshake levels. A ring reset of 4 ``ring_clk``
cycles (200 ns, 28 core cycles, for which ``clk`` must run) lasts long
enough for the core to see the request fall and drop its acknowledge before
the ring restarts.

Clocks, modes and scan
----------------------

=============  ==========  ============================================
Clock          Period      Registers
=============  ==========  ============================================
``clk``        7.142 ns    everything but the ring domain
``ring_clk``   50 ns       ring controller, ring stages, scan shift
=============  ==========  ============================================

The clocks are asynchronous. In mode ``shift`` the clock mux in the top
(wrapper ``cadc_clock_mux``, selected by ``scan_mode``) drives the core
tree from ``ring_clk``, so shift has one clock. The tiles see that on their
``clk`` pins. Clock gates (wrapper ``cadc_clock_gate``) are the kit's
scan gate cell, with the test enable on ``scan_mode``.

Scan flops are swapped in after floorplan and stitched by location after
global placement, in chains by clock domain: four core chains in each tile
that run west to east through the four tiles, three for the top's core
registers and one for all ring registers, the tiles' ring stages included.
No chain ends on the first stage of a synchronizer.

Floorplan
---------

The tile sizes come from the cell area at 62% utilization. The width is
set by what sits above the tile. Each tile carries two banks in each SRAM
row, and two banks of 416.64 um with a channel of 65 um take 898.28 um, so
the core is 1,872 sites of 0.48 um (898.56 um) and the die 900.48 um. The
height follows from the synthesized cell area, scan flops in and ABC's
buffers out, divided by 0.62 and by the core width, in whole rows of
3.78 um. The estimate of 17,000 cells a tile (about 16 um2 each) gave
490 um. The two-lane tile that is built has 14,095 cells and
217,240 um2 at the floorplan, so its core is 104 rows (393.12 um) and its
die 900.48 by 400.68 um (the closing run's floorplan stage). The top reads the
tile's size from its LEF, not from this page.

The die stacks, south to north:

==================================  =========
Strip                               Height um
==================================  =========
margin for the core ring            18.90
south strip, column bus buffers     15.12
tiles                               400.68
strip A, feeders of the lower row   113.40
lower SRAM row                      118.78
strip B, upper feeders and relay    123.14
upper SRAM row                      118.78
north strip, pixel port registers   28.64
margin                              18.90
==================================  =========

That is 956.34 um with the two-lane tile, the margins and strips rounded up
to whole rows of 3.78 um. Strips A and B were first
planned at 75 and 85 um, but at placement the feeders and the hold buffers
of the SRAM inputs spilled into the channels between the tiles, and global
routing overflowed over the tiles, so each is ten rows deeper (run table).
Across, a 100 um west strip holds the row and ring
port registers and the clock mux, and the ring controller spreads from it
east to about x = 235 um. The two reset synchronizers are not
bound to a strip. The placer puts each among the registers that it
releases, so on the final layout the core's lies near x = 1,025 um and the
ring's near x = 2,890 um. Four tiles and three 30 um channels take 3,692 um, and a
30 um east strip holds the ``ring_out`` port registers. The scan outputs
come straight from the last flip-flop of each chain. With
the margins the die is 3,857.28 by 956.34 um after the flow rounds every
strip to whole sites and rows, 4.0 times as wide as tall.

Both SRAM rows are R0, so their pins face south into strips A and B. A
40 um placement keep-out stands at every SRAM pin face. SRAMs block Metal1
to Metal4 and Metal5 runs east and west, so only the vertical channels
carry signals north. Per tile that is 128 coefficient bits of the upper
banks and 57 pixel bits, and with their controls about 190 nets climb past
the lower SRAM row through the 67 um channel. The read stage of ring
accesses above each tile joins two banks of each row, so it adds 33 nets
(32 data bits and the served flag) to that channel, about 223 in all. At a
0.48 um pitch the channel has about 139 tracks on each of Metal2 and
Metal4. The top's router therefore keeps Metal2 and Metal4 at full
capacity, where the tile derates them.

The tile's lanes are vertical slices, west to east, fed from the south and
exchanging words at the north edge. Row, ring and scan pins are on the west
and east edges at the same offsets, layer and order, so the four instances
chain straight across the channels.

The top's grid is a TopMetal1 and TopMetal2 mesh with Metal5 stripes over
the SRAMs to their Metal4 pins. TopMetal2 lines wider than 5 um keep 5 um
apart where they run side by side for over 50 um (the kit's TM2.bR). The
tile's grid is Metal1 rails, vertical Metal4 straps that join them and
horizontal Metal5 stripes, with its supply pins on Metal5. The drop budget
is 1% in the tile and 2% in the top, 3% in all, because a tile's drop adds
to the top's at its supply pins.

Sign-off computes the static drop of each rail from the power of the
sustained workload at typical (``workload``, seed 1, 140 MHz), with the
supplies ideal at the level's pins. The top counts each tile with the power
of the tile's own run.

.. list-table:: Power and static drop (sign-off runs ``tile_s14`` and the closing run of release 1.0.1)
   :header-rows: 1

   * - Level
     - Power, typical
     - VDD drop
     - VSS drop
     - Share of the 3%
   * - ``cadc_tile``
     - 27.3 mW
     - 0.125% (1.50 mV)
     - 0.102% (1.23 mV)
     - 1%
   * - ``cadc_top``, tiles included
     - 174.7 mW
     - 0.097% (1.16 mV)
     - 0.102% (1.22 mV)
     - 2%

The four-lane form draws more, with the same grid on larger levels, and
stays well inside the same shares (sign-off runs ``tile_l4_rec`` and
``top_l4_s2``):

.. list-table:: Power and static drop of the four-lane form
   :header-rows: 1

   * - Level
     - Power, typical
     - VDD drop
     - VSS drop
     - Share of the 3%
   * - ``cadc_tile_l4``
     - 35.3 mW
     - 0.121% (1.45 mV)
     - 0.105% (1.26 mV)
     - 1%
   * - ``cadc_top_l4``, tiles included
     - 235.4 mW
     - 0.14% (1.70 mV)
     - 0.20% (2.45 mV)
     - 2%

The worst path from a pad to a tile's cell is then about 0.22% on either
rail in release 1.0.1 and 0.31% in the four-lane form. The supplies are ideal at the top's TopMetal2 pins, so the package and
the chip's own grid come on top of these figures.

Four-lane form
--------------

The four-lane form is the faster speed grade. It is the same RTL built with
``LANES = 4`` from a size package of its own (``rtl/l4/cadc_size_pkg.sv``),
which the RTL, both flows and the bench read, and ``make FORM=l4`` builds
and checks it. Its sign-off names are ``cadc_tile_l4`` and ``cadc_top_l4``.
Modules, ports, clocks, modes, port budgets and targets are the release's.
A row takes 528 cycles (3.77 us, about 86 frames a second at 3,072 rows)
and a signal sample reaches its pixel in 9 cycles. The count rule chose
the release and does not apply here. This form is built because the
planned row time needs it.

The first synthesis of the form (``make count``) gave 21,091 placed cells a
tile and 12,414 in the top, ABC's buffers left out, against the estimates
of 17,000 and 12,000, so 96,778 in all. With its scan flops the tile's
cells take 301,199 um2 at the start of placement, which at 62% needs
485,806 um2 of core.

The tile is sized so that the die comes to four to one. Across, the die is
four tiles, three 29.76 um channels, the 100.32 um west strip, the
30.24 um east strip and two 17.76 um margins, so 4 W + 255.36 um for a
tile die width W. Up, the strips and SRAM rows of the floorplan above add
555.66 um to the tile die height H. Four to one then asks for
W = H + 491.82 um. Solved together with the height that 62% gives, in
whole sites and rows, that is a core of 2,060 sites (988.80 um) and 130
rows (491.40 um) at 61.99%, so a tile die of 990.72 by 498.96 um. The
extra 90.24 um over the release's tile all goes into the channel between
the tile's two banks, which widens from 67.20 to 157.44 um and gives the
north-bound buses more room.

=========================  ===================  ===================
Size                       Release (two lanes)  Four-lane form
=========================  ===================  ===================
tile cells at placement    14,095               21,091
tile core                  898.56 x 393.12 um   988.80 x 491.40 um
tile die                   900.48 x 400.68 um   990.72 x 498.96 um
channel between banks      67.20 um             157.44 um
top die                    3,857.28 x 956.34    4,218.24 x 1,054.62
aspect                     4.03 to 1            4.00 to 1
=========================  ===================  ===================

The tile's ``pix_valid`` is the OR of four lanes' registers here, so the
tile gets an early Liberty view of each corner for min analysis beside its
views (integration notes, "Four-lane form").

The top's floorplan script reads the tile's size from its LEF, so the
strips, the SRAM rows over each tile and the channels between tiles follow
without a setting of their own. The power grid, the static drop (1% in a
tile, 2% in the top) and the clock targets are checked again at the form's
power and size.

Timing budgets
--------------

The top's port budgets are the specification's: column bus 3.2 ns in, row
control 3.9 ns in, pixels 3.6 ns out, ring and scan 20 ns in and out. All
count from the mean clock arrival at the registers. The tile's budgets are
derived from them:

==================  =======  ==========  ==========================================
Tile port           Delay    Value ns    Derivation
==================  =======  ==========  ==========================================
``col_*``           input    4.4         3.2 at the die pin, 1.2 for the buffer and
                                         up to 2 mm of wire to the tile
``row_in_*``        input    3.6, 0.05   a hop between tiles, below the table
``row_out_*``       output   3.7, -0.2
``coef_*``          input    3.0         the feeders' registers sit above the tile
``coef_credit``,    output   3.0         and leave 3.9 ns inside the top
``coef_busy``,
``wb_*``
``pix_*``           output   3.0         the relay register sits in strip B
``ring_in_*``       input    25.6, 0.1   a hop between tiles, below the table
``ring_out_*``      output   25.6, -0.6
``scan_*``          in, out  as ring     above the 20 ns at the die pins plus
                                         the wire to tile 0 or 3; in func the
                                         four core chains' ports are timed as
                                         the row hop against ``clk``
==================  =======  ==========  ==========================================

Where a row shows two values, they are the maximum and the minimum delay.
The hop budgets allow for the offset between two tiles' mean clock
arrivals, which the top's tree holds to 0.15 ns at the four ``clk`` pins
and to 0.5 ns at the four ``ring_clk`` pins. Take the row hop from tile t
to tile t+1, with period T = 7.142 ns, setup uncertainty u = 0.2 ns and an
offset d by which tile t+1's clock comes early. Tile t leaves at most
T - 3.7 - u for its output path and tile t+1 at most T - 3.6 - u for its
input path, and the sum of those two, the channel's wire and d must fit in
T - u. That leaves 3.7 + 3.6 + u - T = 0.358 ns for the wire and d, so
0.2 ns for the wire at d = 0.15 ns. For hold, tile t+1's clock may come d
late. The output minimum of -0.2 ns keeps ``row_out_*`` steady until
0.2 ns after tile t's edge, so the data reaches tile t+1 no earlier than
0.05 ns after its own edge, which is its input minimum. The ring hop is
derived the same way from 50 ns and d = 0.5 ns. It leaves 25.6 + 25.6 +
0.2 - 50 - 0.5 = 0.9 ns for the wire, and ``ring_out_*`` is held 0.6 ns
for an input minimum of 0.1 ns. In shift the four core chains hop between
the tiles' ``clk`` pins, so their ports keep the row hop's minimums. The tiles' other ports face the top's own
registers, whose paths the top times flat.

The top's tree brings the tiles' clock pins in earlier than its own
registers by the tile's insertion (about 1.1 ns at the slow corner), so that
top and tile registers line up. The SRAM clock pins are balanced with the
tiles' clock pins, within 0.15 ns of their own tile's pin. Each row's
SRAM pins hang on leaf wires of about 1.2 mm, which spread them by up to
0.25 ns, so each SRAM clock pin has a buffer of its own below it, with delay
cells ahead of it that set it against the ``clk`` pin of the tile whose
lanes it serves. Insertion is at most 1.6 ns from the tile's clock pin and
5.1 ns from the block's clock port, and skew is at most 0.5 ns in a tile and
0.7 ns over all core registers. The ``ring_clk`` tree, in the tile and in the
top, is built to the same mean arrival as the core registers, within
0.5 ns, because in shift both share ``ring_clk`` and the ring's port
registers must sit near the mean arrival. Hold buffers must stay under 8%
of the tile's cell area, and the channels between tiles at most 30 um wide.

The top builds this by strip. Every clock sink goes into a group by the
strip it sits in: the west strip, strip A, strip B and the north strip for
registers, the tiles' clock pins, the lower and the upper SRAM row, and for
``ring_clk`` the ring registers west and east of the middle and the tiles'
ring pins. Each group gets a root buffer and a tree of its own, so that no
branch has to cross an SRAM row. A tree over all sinks at once crossed the
rows, and global routing detoured its branches by up to 6 mm (run record
"Top clock trees by strip"). Once the trees exist, delay cells go ahead of
each root until its group's mean arrival at slow meets the latest group's.
Register groups meet that arrival, the tile pins and both SRAM rows meet it
less the tile's clock latency from its slow view, and the ring groups meet
the core's. The tile does the same for its own ring stage, with delay cells
at its ``ring_clk`` pin.

The registers that drive an SRAM's inputs or take its outputs are placed by
script in six rows under the SRAM's keep-out, in the order of their pins,
before global placement, and stay there. Left to the placer, the lower
banks' feeders of one tile ended up above their SRAM, on the far side from
its pins.

Verification
------------

The reference model (``model/``) is bit-exact to this plan and generates the
bench's cases. The testbench is self-checking at the top and tests the tile
where it stands. Its runs are listed in the bench's header table and in the
design review page.

RTL freeze
----------

The RTL was first frozen at commit ``bb78d2b``, after both levels had been
taken to GDS and through sign-off on it. From then on an RTL change needs a
reason from a report, a review or a failing test, and it gets the same
review as the plan. Four changes were made on such reasons, and the RTL is
frozen again at commit ``14e8427``, the last that changed ``rtl/``.

* The word of a ring access passes one register above each tile on its way
  west, because the top's sign-off missed setup by 1.082 ns on 34 endpoints
  into the ring core's read-data register through the 16-to-1 select (run
  record "Second full pass of the top").
* The calibration rule changed for findings T1 and T2 of the third review
  (design review table). For T1, a 3 LSB rms offset of the reset level left
  about 5% of the columns more than 12 LSB off after 6,400 rows, and the
  wider term planned in the review still left 3 to 6% in the model, so the
  accumulator now counts only terms of alternating dither. For T2, one
  column a coarse step above its neighbours moved ``m`` by 256 counts, so
  ``m`` now moves by the clamped deviation, at most 32 counts a sample.
* At two lanes the take rule drops a valid cycle that follows a taken one
  and raises ``back_to_back``, and the lane's term bypass is built at four
  lanes only. The tile's mutant draw had left two bits of that bypass
  alive, which only this forbidden input reaches, and the interface gave no
  outcome for it.
* The ring controller loads its held set only for a commit or the ring
  reset's defaults, so that a core that asks for its set after a core reset
  gets the set last transferred (run record "Release 1.0.1: the set sent
  again after a core reset").

The fourth review covered the first three changes and the hop budgets (design review
table, U1 to U10).

The four-lane form (section "Four-lane form") is frozen too. It is the
release's RTL (``14e8427``) with the form's size package, added at
``92127e0``, and no other change. Its placement trial asked for no RTL change, and the one
setup miss of its first top layout, on the ``row_sync`` pin's long net to
the take registers, was fixed in the top's flow (runs page, "Four-lane
form: first synthesis, trial and first layouts"). At its freeze the form's
outline is a tile die of 990.72 by 498.96 um (494,330 um2) and a top die
of 4,218.24 by 1,054.62 um (4,448,640 um2).
