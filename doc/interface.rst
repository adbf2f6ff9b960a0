Interface of the column ADC back end
====================================

This page gives what is seen at the ports of ``cadc_top`` and in its ring
registers, and the ports of the hardened tile ``cadc_tile``. It covers both
forms of the block. Release 1.0.1 has two lanes a tile. The four-lane form is
a faster speed grade with an outline of its own and the sign-off names
``cadc_top_l4`` and ``cadc_tile_l4`` (plan, "Four-lane form"). Both forms
have the same ports, registers, clocks and modes, and the text names a form
only where they differ. The arithmetic of a pixel and the calibration rule
are in the plan (sections "Lane arithmetic" and "Background calibration").
Cycle numbers count edges of ``clk`` at the pins unless a ``ring_clk`` cycle
is named.

Ports of cadc_top
-----------------

=================  =====  ========  =====  =========  ============================================
Port               Dir    Width     Edge   Clock      Function
=================  =====  ========  =====  =========  ============================================
``clk``            in     1         west              core clock, 140 MHz
``rst_n``          in     1         west   async      core reset, active low
``col_valid``      in     1         south  clk        column bus qualifier
``col_data``       in     272       south  clk        16 samples of 17 bits
``row_sync``       in     1         west   clk        start of a row (one-cycle pulse)
``row_first``      in     1         west   clk        qualifies ``row_sync``: first row of a frame
``row_blank``      in     1         west   clk        blanking hint for clock gating
``pix_valid``      out    1         north  clk        pixel transfer qualifier
``pix_data``       out    224       north  clk        16 pixels of 14 bits
``ring_clk``       in     1         west              ring clock, 20 MHz, also the shift clock
``ring_rst_n``     in     1         west   async      ring reset, active low
``ring_in_sync``   in     1         west   ring_clk   frame marker, high on the first bit
``ring_in_data``   in     1         west   ring_clk   serial frame data, MSB first
``ring_out_sync``  out    1         east   ring_clk   forwarded frame marker
``ring_out_data``  out    1         east   ring_clk   forwarded frame data
``scan_mode``      in     1         west   static     test mode: shift clock, gates open
``scan_en``        in     1         west   ring_clk   scan shift enable
``scan_in``        in     8         west   ring_clk   scan chain inputs
``scan_out``       out    8         east   ring_clk   scan chain outputs
=================  =====  ========  =====  =========  ============================================

A sample is ``{dither, residue[8:0], coarse[6:0]}`` and sample ``i`` of the
bus is ``col_data[17*i +: 17]``. Pixel ``i`` of a transfer is
``pix_data[14*i +: 14]``. ``dither`` is 1 when the positive dither step was
injected. In functional mode ``scan_mode`` and ``scan_en`` are held at 0.

Column bus and rows
-------------------

A row is started by ``row_sync`` (high for one cycle, called cycle R). Its
column groups follow in column order. Each column group takes two valid
cycles, first the 16 reset samples and then the 16 signal samples of columns
``16g`` to ``16g+15``. A full row has 512 valid cycles. The first valid cycle
after ``row_sync`` is a reset sample, and the phase alternates from there.
``col_valid`` may be low between any two valid cycles of a row, and the bus
has no backpressure.

How often the bus may be valid depends on the form. With four lanes a tile,
each lane takes one sample a cycle, so ``col_valid`` may be high in every
cycle of a row. With two lanes, a lane needs two cycles for the samples of
one bus cycle (plan, "Two-lane form"), so ``col_valid`` must never be high
in two cycles in a row, and the take rule below drops a valid cycle that
follows a taken one.

The timing generator must keep the rules in the first five rows of this
table. The other rows are figures of each form.

==============================================================  ======================  ======================
Rule or figure                                                  Two lanes (release)     Four lanes
==============================================================  ======================  ======================
first sample of a row after ``row_sync``                        at least 14 (R+14)      at least 14 (R+14)
last sample of a row before the next ``row_sync``               at least 1              at least 1
idle cycles from the last sample of a row to the next's first   at least 16             at least 16
cycles from one valid cycle to the next                         at least 2              at least 1
cycles from one ``row_sync`` to the next                        at least 2              at least 2
``row_sync`` period at the full rate                            1,040 (7.43 us)         528 (3.77 us)
least ``row_sync`` period under the rules                       1,039                   528
least cycles from one pixel transfer to the next                4                       2
latency from the signal samples to their pixels                 10                      9
==============================================================  ======================  ======================

All figures are in ``clk`` cycles unless a unit is given.

A sample at the pins in cycle ``c`` is taken into the lanes when all of the
following hold. Otherwise it is dropped, and the drop raises a flag.

* The row was accepted. A row is accepted when the core has finished bank
  initialization and holds a set at the edge that samples its
  ``row_sync``. ``core_ready`` rises one edge later.
* ``c`` is at least R+14. An earlier sample raises ``early_sample``.
* Fewer than 512 samples have been taken in this row. A later one raises
  ``long_row``.
* At two lanes, the sample in cycle ``c - 1`` was not taken. Otherwise the
  sample raises ``back_to_back``.

A dropped sample raises the flag of the first rule in this list that it
breaks, and only that one. At four lanes the last rule does not apply.
Valid cycles back to back are normal operation there, nothing is dropped
for them and ``back_to_back`` stays 0.

A sample in the cycle of ``row_sync`` itself breaks the second rule of the
table. The block takes it as the last sample of the row before and applies
that row's rules to it, so it counts towards that row's 512 samples, and a
signal sample gives its pixels with the usual latency.

A sample in a row that was not accepted raises ``early_sample``. When a new
``row_sync`` ends an accepted row that took fewer than 512 samples,
``short_row`` is raised. A short row gives pixels for every column whose
reset and signal samples were both taken. A column whose reset sample was
taken without its signal sample gives no pixel, and its bank word is left
unchanged.

At two lanes, a sample dropped for ``back_to_back`` leaves the row as if it
had not come.
The reset and signal phase and the sample count move only with taken
samples, so ``pix_*`` and the banks show exactly what a row made of the
taken valid cycles alone gives, with the usual latency after each taken
signal sample. For example, if the signal samples of group ``g`` come in the
cycle after its reset samples, they are dropped, the reset samples of group
``g+1`` are taken as the signal samples of group ``g``, and every later
transfer of the row pairs samples one place out of step. Unless more valid
cycles follow, such a row ends with fewer than 512 taken samples and its
end raises ``short_row`` as well.

``row_blank`` is a power hint only. It may be high or low in any cycle
without changing ``pix_*``, the banks or the flags. While it is high and a
lane holds no sample, the lane's arithmetic clock is stopped.

``row_first`` is read only in the cycle of ``row_sync``. It restarts the
calibration row count (plan, "Background calibration").

Pixel stream
------------

The 16 pixels of column group ``g`` leave together in one cycle with
``pix_valid`` high. ``pix_valid`` is high for one cycle per column group,
so a full row gives 256 transfers. With rows at the full rate, the
four-lane form uses the stream at its full rate, and the 256 transfers of a
row leave in 512 cycles. The signal samples of group ``g`` enter at cycle
``X``, and its pixels are on ``pix_data`` with ``pix_valid`` high after the
latency given in the table under "Column bus and rows". The latency is fixed
in each form. While ``pix_valid`` is low, ``pix_data`` holds the last
transfer (zero after a core reset).

Configuration ring
------------------

The ring is a serial link on ``ring_clk``. A frame is 40 bits sent MSB first
on ``ring_in_data``, with ``ring_in_sync`` high during the first bit only.

=======  ==========  ===================================================
Bits     Field       Meaning
=======  ==========  ===================================================
39:32    ``op``      0x01 write, 0x02 read, any other value passes as is
31:24    ``reg``     register address
23:8     ``data``    write data, or read data on the way out
7:0      ``crc``     CRC over bits 39:8
=======  ==========  ===================================================

The CRC is the 8-bit model of "CRC Calculator", section "Model catalogue",
with polynomial 0x9B, initial value 0xFF, no reflection and no final XOR. It
runs over the 32 bits of ``op``, ``reg`` and ``data`` in the order sent. Its
check value for the ASCII string "123456789" is 0xDA.

Frames may follow back to back or with idle cycles between them, in which
``ring_in_sync`` is low. ``ring_in_data`` is not read there, but it is
forwarded like every other bit. A marker that comes
before the 40 bits of a frame are in ends that frame early. The cut frame
is not applied and counts as a failing frame. The bits that went out before
the cut were formed as for a whole frame, so a cut read carries the replaced
data, and any of its CRC bits that went out are inverted.

The ring leaves on ``ring_out_*`` exactly 15 ``ring_clk`` cycles after it
enters. Every bit is forwarded unchanged except in a read frame addressed to
this block (``op`` = 0x02). There the ``data`` field is replaced by the value
of register ``reg`` and the ``crc`` field is computed afresh over the new
frame. If the incoming CRC of that frame failed, the new CRC is inverted
(XOR 0xFF), so the frame still fails downstream.

A frame passes when its received CRC equals the CRC computed over its first
32 bits. A write (``op`` = 0x01) that passes is applied after its last bit.
A frame that fails is never applied, sets ``STATUS.frame_error`` and adds one
to ``ERROR_COUNT``. Frames with other ``op`` values are checked and counted
the same way and otherwise only forwarded.

Ring registers
--------------

Registers are 16 bits. A read of an address not listed, or of a write-only
register, returns 0. A write to an address not listed, or to a read-only
register, has no effect. Bits that a register does not use read as 0.

=======  ================  ====  ============================================
Address  Name              Type  Content
=======  ================  ====  ============================================
0x00     ``ID``            ro    0xCADC
0x01     ``STATUS``        ro    flags, below
0x02     ``CLEAR``         wo    1 in a bit clears that sticky flag
0x03     ``ERROR_COUNT``   ro    failing frames, saturates at 0xFFFF
0x08     ``BLACK``         rw    staged black level, Q12.4, reset 0x0000
0x09     ``DGAIN``         rw    [11:0] staged digital gain, Q2.10, reset 0x400
0x0A     ``CAL``           rw    [0] staged calibration enable, reset 1
0x0B     ``COMMIT``        wo    any write sends the staged set to the core
0x10     ``ACC_ADDR``      rw    [11:8] bank, [7:0] word, reset 0
0x11     ``ACC_DATA_LO``   rw    bank word bits 15:0, reset 0
0x12     ``ACC_DATA_HI``   rw    bank word bits 31:16, reset 0
0x13     ``ACC_CMD``       wo    [0] 1 write, 0 read; any write starts an access
0x14     ``ACC_STATUS``    ro    [0] busy, [1] done, [2] refused
=======  ================  ====  ============================================

``STATUS`` bits:

===  ==================  ===================================================
Bit  Name                Meaning
===  ==================  ===================================================
0    ``frame_error``     sticky, a frame failed its CRC or was cut
1    ``core_ready``      level, banks initialized and a set received
2    ``early_sample``    sticky, a sample was dropped before R+14 or in a
                         row that was not accepted
3    ``short_row``       sticky, an accepted row ended with under 512 samples
4    ``long_row``        sticky, a sample was dropped after 512 in a row
5    ``commit_busy``     level, a set is waiting or in transfer to the core
6    ``back_to_back``    sticky, a sample was dropped after a taken one
                         (two lanes only, always 0 at four lanes)
===  ==================  ===================================================

Writing ``CLEAR`` with bit 0 set clears ``frame_error`` and ``ERROR_COUNT``.
Bits 2, 3, 4 and 6 clear the core's flags of the same bit number. Those flags
live in the core domain, so a clear and the flag's new value reach
``STATUS`` within 6 ``ring_clk`` cycles after the frame ends. A flag event
in the same core cycle as the clear's arrival wins, so the flag stays set.
Levels from the core (bits 1 to 4 and 6) reach ``STATUS`` within 3
``ring_clk`` cycles of changing in the core. A clear takes far less time
than a frame, so a second ``CLEAR`` finds the first one done. Only while the
core is held in reset or its clock is stopped can a clear wait, and a later
one then joins it. Both are applied after the release, to flags that the
reset has already cleared.

A read frame returns the register's value at the moment its ``reg`` field
has been received. A failing frame and a ``CLEAR`` never end in the same
cycle, since the ring takes one frame at a time. Where a write meets a
change from the core on one register, the outcome is given with that
register: the flags above, and ``ACC_DATA_LO``, ``ACC_DATA_HI`` and
``ACC_STATUS`` under "Bank access".

Configuration set and commit
----------------------------

``BLACK``, ``DGAIN`` and ``CAL`` hold the staged set. The core uses a set
only after ``COMMIT``. A commit copies the staged set into a transfer
register and passes it to the core once. A commit that arrives while an
earlier transfer is still in progress is held and sent when that one ends,
with the staged values at that moment. Any number of commits held behind
one transfer make one more transfer, and a commit that meets the core's
request for a set after a core reset goes with it. ``STATUS.commit_busy``
is high from a commit until its set has reached the core. It is high too
while the defaults are sent after a ring reset, and while the set is sent
again because the core asked for it after a core reset. A transfer waits
while the core is held in reset and completes after the release.

In the core, a set that has arrived is loaded onto the row bus at the next
``row_sync``. Every lane of every tile then uses it from the first pixel of
that row on. The last pixels of the previous row keep the previous set,
whichever cycle the commit arrives in. A set that arrives within one cycle
of ``row_sync`` may start with that row or with the next one. The order is
free there, but every lane uses the same set for the whole row.

Bank access
-----------

Each of the 16 banks holds 256 words, one per column. Bank ``b`` holds the
columns ``c`` with ``c mod 16 = b``, and word ``w`` is column ``16w + b``.
A word is ``{gain[17:0], accumulator[13:0]}``, with the gain in bits 31:14.

An access is set up in ``ACC_ADDR``, ``ACC_DATA_HI`` and ``ACC_DATA_LO`` and
started by a write to ``ACC_CMD``. The access is accepted when
``ACC_STATUS.busy`` is low and ``STATUS.core_ready`` reads high at that
moment. So commands are refused during a core reset and after it, until the
set has arrived again. ``STATUS.core_ready`` falls up to 3 ``ring_clk``
cycles after the core reset begins, and a command accepted in that time ends
as refused, as below for a busy access. An accepted command clears ``done``
and ``refused`` and sets ``busy``. A command that is not accepted sets
``refused`` and changes nothing else. One that comes in the ``ring_clk``
cycle in which an access completes is not accepted either, so ``refused``
rises together with ``done``.

The command takes the address and write data with it. Writes to
``ACC_ADDR``, ``ACC_DATA_LO`` and ``ACC_DATA_HI`` while ``busy`` is high do
not change the access. A read that completes loads both data registers, so
a write to either of them while a read is busy may be overwritten by the
word or may stand. The order is free there, and the host should not write
them then.

The bank serves the access when it holds no word of the current row. That
is after the last write-back of a full row, or between a ``row_sync`` and the
first read of the next row, or at any time after a full row while no new row
has started. A row that is not accepted holds no bank word. A row that
stops before its 512th sample still holds words of
its bank in the queues until the next ``row_sync`` ends it, so an access
made then waits for that ``row_sync`` and is served before the new row's
prefetch. A write stores both halves together. A read loads
``ACC_DATA_HI`` and ``ACC_DATA_LO`` with the word. Then ``busy`` falls and
``done`` rises. While rows run at full rate an access is served in the first
blanking after the core has taken it. This holds in both forms, because the
16 idle cycles hold the drain, the access and the refill of the queues at
four lanes as well (plan, "Rows and the feeder sequence").

The word comes back to the ring through one register stage above each tile
(plan, "Banks and feeders"). The core acknowledges an access to a bank of
tile ``t`` (``t = b / 4``) t+3 ``clk`` cycles after the bank has served it,
with the read word already held for the ring. ``busy``, ``done`` and a read's
``ACC_DATA_HI`` and ``ACC_DATA_LO`` then change together at the third or
fourth ``ring_clk`` edge after the acknowledge rises.

A command may be accepted while the acknowledge of the previous access is
still returning to zero, up to about four ``ring_clk`` cycles after
``done`` rises. Its request to the core then waits until the ring has seen
that acknowledge fall, so the new access never completes on the old one's
acknowledge and always returns its own word. A ``row_sync`` never drops an
access. An access that its bank has served goes through the read stages
and is acknowledged whatever rows start meanwhile.

The next row sees a write that was served before its ``row_sync`` reached
the bank's feeder. A write served in the blanking after that ``row_sync``
(ahead of the prefetch) is also seen by that row. A write is never
overwritten by the calibration write-back of a word that was read before it.

When the core leaves ``core_ready`` (a core reset) while an access is busy,
the access ends with ``refused`` set and ``busy`` low, and it is not
performed. That includes an access that its bank had served before the
acknowledge rose. A read then leaves ``ACC_DATA_HI`` and ``ACC_DATA_LO``
unchanged, and a written word is overwritten by the bank initialization.
When the core reset comes after the acknowledge has risen but before the
ring has seen it, the order is free: the access ends either with ``done``
and its word, or with ``refused`` as above.
A ring reset forgets a busy access. If the core had already taken
it, the core completes it (a write lands, read data is dropped). Otherwise it
is not performed. The order is free in that case. A command accepted after
the ring reset is taken by the core only once it has completed the access
that it still holds, so its request is never answered with the old
access's word, and a write of the new command is never lost.

Resets
------

Both resets are asserted asynchronously and released on their own clock
through a synchronizer in each level.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Least length
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Clears the core domain of every level: lanes, queues, feeders, row
       logic, pixel registers, the core's flags and its set. After release
       the banks are written with gain 256.0 and a clear accumulator (one
       write slot per word, 512 ``clk`` cycles), then the core asks the
       ring for the set again unless one has reached it meanwhile.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, with ``clk`` running throughout
     - Clears the ring domain: the staged set to its reset values, the
       access registers, the ring flags and count, and the ring stages of
       the tiles. After release the staged defaults are sent to the core
       once, as after a commit.

A core reset alone leaves the ring registers as they are and ends a busy
bank access as refused. ``STATUS.core_ready`` and the core's flags read 0
within 3 ``ring_clk`` cycles. A set transfer or a flag clear that the reset
meets ends after the release, and the core has a set again either way. The
core takes no row until then. ``pix_valid`` is low during a core reset and
after it until the first accepted row gives pixels.

A ring reset alone leaves the banks, rows and pixels running. ``clk`` must
run throughout a ring reset. The set in use
stays until the defaults arrive and a ``row_sync`` loads them. The core's
flags and ``core_ready`` are kept, and ``STATUS`` shows them again within 3
``ring_clk`` cycles of the release. A busy bank access is forgotten as given
under "Bank access". A flag clear that the ring reset meets is either applied
or lost, and the order is free there. ``ring_out_*`` is low during a ring
reset, and stays low after the release until the first bit received after
it comes out, 15 cycles later.

When both resets are asserted together, each domain restarts as after its
own reset, and each needs only its own least length. The defaults that the
ring sends after its release wait while the core is still held in reset.
The core takes them after its release, as a rule during bank
initialization, so one transfer serves both resets, and ``STATUS`` reads
0x0002 once ``core_ready`` is back.

After ``rst_n`` rises, the core is initialized at the 514th ``clk`` edge,
or the 515th when the release resolves one edge late (plan, "Bank
initialization"). ``core_ready`` follows one edge later when a
set has reached the core during initialization, and up to 4 ``ring_clk``
cycles later when the core has to ask for it. Until the edge before
``core_ready`` rises, no row is accepted and its samples raise
``early_sample``. Until ``core_ready`` rises, every bank command is
refused. This includes a ``row_sync`` in the first ``clk`` cycle after
``rst_n`` rises. A ``row_sync`` or a sample taken at the first two ``clk``
edges after ``rst_n`` rises (three when the release resolves late) is
ignored. It does not count for the row index and raises no flag. A timing
generator that starts rows once ``STATUS.core_ready`` reads high is always
in time, because the level reaches ``STATUS`` after the core has started to
accept rows.

A ring frame may start from the second ``ring_clk`` cycle after
``ring_rst_n`` rises. Bits before then may be lost. With the core running,
the defaults reach it before that frame ends, so a ``COMMIT`` or an
``ACC_CMD`` in it is served as usual.

Test mode
---------

With ``scan_mode`` high, ``ring_clk`` clocks the whole core, the reset
synchronizers are bypassed (the resets come straight from the ports) and
every clock gate is open. ``scan_en`` then selects shift. There are eight
chains:

=====  =======================================================
Chain  Registers
=====  =======================================================
0-3    core registers of the tiles, tile 0 to tile 3 in order
4-6    core registers of the top
7      ring registers of the top and of the tiles
=====  =======================================================

Ports of cadc_tile
------------------

The tile is hardened once and placed four times. Its parameter ``LANES``
is 2 in release 1.0.1 and 4 in the four-lane form (``cadc_tile_l4``), and the
ports are the same in both. The table is for bank slot ``k`` (0 to 3), which
is bank 4t+k of tile ``t``. With two lanes, lane ``j`` serves slots 2j and
2j+1. With four lanes, lane ``j`` serves slot ``j`` alone, so lane ``j`` of
tile ``t`` takes sample 4t+j and the words of bank 4t+j, one sample a
cycle.

=====================  =====  =====  ===========================================
Port                   Dir    Width  Edge and function
=====================  =====  =====  ===========================================
``clk``, ``rst_n``     in     1      west, core clock and raw core reset
``ring_clk``           in     1      west, ring clock
``ring_rst_n``         in     1      west, raw ring reset
``scan_mode``          in     1      west
``scan_en``            in     1      west
``scan_in``            in     5      west, [3:0] core chains, [4] ring chain
``scan_out``           out    5      east, same order
``col_valid``          in     1      south, gated in the top by the take rule
``col_data``           in     68     south, samples 4t to 4t+3
``row_in_sync``        in     1      west, row bus in (all ``row_in_*``)
``row_in_blank``       in     1      west
``row_in_cal_step``    in     1      west
``row_in_cal_en``      in     1      west
``row_in_black``       in     16     west
``row_in_dgain``       in     12     west
``row_out_*``          out    32     east, the same fields, one cycle later
``ring_in_sync``       in     1      west
``ring_in_data``       in     1      west
``ring_out_sync``      out    1      east, one ``ring_clk`` later
``ring_out_data``      out    1      east, one ``ring_clk`` later
``coef_valid``         in     4      north, a word for slot k's queue
``coef_word``          in     128    north, word of slot k at [32k +: 32]
``coef_credit``        out    4      north, one pulse for each word taken
``coef_busy``          out    4      north, slot k holds a word of its bank
``wb_valid``           out    4      north, write-back of slot k
``wb_word``            out    128    north, updated word at [32k +: 32]
``pix_valid``          out    1      north
``pix_data``           out    56     north, pixel of slot k at [14k +: 14]
=====================  =====  =====  ===========================================

The tile's timing between these ports, and the budgets that the top gives
them, are in the plan (section "Timing budgets").
