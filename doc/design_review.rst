Design review
=============

The plan was reviewed before the RTL was written, by reading it against the
requirements and working concrete cases through it: area and pin counts
against the floorplan, timing budgets across the tile boundary and the
corners, the clock and power plans, and the design's own hazards. Each row
below is a fault that was shown with a failing case. The plan carries every
fix. A second reading of the revised plan found five more cases (S1 to S5),
which were fixed in the specification before the RTL was written. A third
reading covered the sections that changed while the design was built
(calibration, pipeline, two-lane form, floorplan, tile budgets), against
the requirements alone, with a behavioural model of the calibration rule.
A fourth reading covered the changes after the first RTL freeze (read
stages of ring accesses, calibration rule, back-to-back drop, hop budgets),
again against the requirements and the specification alone. A fifth
reading worked the four-lane form through at the full rate of 512 valid
cycles a row (L1 to L3), against the requirements, the plan before its
section "Four-lane form", the earlier reviews and the specification of the
released form.

Bench runs are named by their ``+test=`` argument. "Sign-off" means
``signoff run`` on the level named.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A configuration write broadcast along the ring reaches tile 3
       about 21 core cycles after tile 0, so a ``row_sync`` in that window
       runs a quarter of the columns on the old gain. Separate frames for
       black level and gain split across a row about half the time.
     - high
     - One staged set in the ring controller, committed by one write and
       crossed once. The top loads it at ``row_sync`` onto the row bus, and
       each lane switches black level at S3 and gain at S4 with the row's
       first sample.
     - ``config``: commits at every core-cycle offset around a row
       boundary
   * - R2
     - A ring write to words 0 to 2 of a bank is lost. The last pops of a
       row prefetch the next row's first words before the ring slot, and
       the stale copy is written back over the host's value.
     - high
     - The feeder's row sequence is flush, drain, access, prefetch, and no
       word of the next row is read before it.
     - ``access``: writes to words 0, 1, 2 and 255 at minimum blanking and
       lead, then the next rows' pixels and a read back
   * - R3
     - With the lane's clock gated in blanking, the next row's first words
       arrive while the gate is closed and are lost.
     - high
     - S0, the queue, its credits and the row bus run on the free-running
       clock. Only S1 to S6 are gated.
     - ``model`` (``row_blank`` high throughout, so the gates are closed
       when every row's prefetch arrives), ``long_blank`` and ``rows``
       (``row_blank`` random)
   * - R4
     - A core reset alone returns the core's set to defaults and nothing
       resends it. A ring reset during a transfer resets the held data
       under the core's capture.
     - high
     - Held data registers have no reset. The core asks for the set after
       its reset and takes no row until it arrives. The ring sends its
       defaults after its own reset.
     - ``core_reset``, ``ring_reset``, ``both_resets``
   * - R5
     - A short row leaves write-backs in flight under the next prefetch,
       and a core reset released in mid-row ends initialization in the
       next row, so lanes take a mid-row sample as column 0.
     - medium
     - ``row_sync`` flushes the queues, the prefetch waits for the drain,
       and samples are taken only from a ``row_sync`` with the full lead
       after initialization. Early samples are dropped and flagged.
     - ``rows`` and ``core_reset``
   * - R6
     - A 40-bit frame cannot carry a 32-bit word at a 12-bit address, and a
       word is served only in blanking, long after the frame has passed.
     - medium
     - Indirect access registers in the ring controller, one crossing per
       access, status with busy, done and refused.
     - ``access``
   * - R7
     - Metal1 rails and Metal5 stripes both run east and west in the tile,
       so most rails float.
     - high
     - Vertical Metal4 straps join rails and stripes.
     - Sign-off of ``cadc_tile`` (grid, ir) and the CI flow's supply check
   * - R8
     - In shift the ring port registers see ``ring_clk`` about 2.3 ns
       before the mean arrival of the core registers, beyond the allowed
       spread, and ``ring_out`` hold fails.
     - medium
     - The top's ``ring_clk`` tree is built to the core registers' arrival
       in both modes.
     - Sign-off of ``cadc_top`` (``clocks``, and ``slack`` for the
       ``ring_out`` hold) in func and shift
   * - R9
     - At 3,790 um the east tile touched the die edge, and 152 um above the
       SRAMs could not hold two feeder strips with keep-outs.
     - medium
     - Margins, an east strip, a south strip and strips A and B sized in
       the plan (Floorplan).
     - The top's floorplan check (``make cadc_top-check-floorplan``, run by
       ``make signoff``), sign-off of ``cadc_top`` (``macros``) and the top's
       first global route
   * - R10
     - Choosing the lane count by cell count can pick 2 and miss the row
       time, and reading the locked cell figure as a plan made the tile
       impossibly dense.
     - high
     - The rule stays, against the estimates, and the two-lane form is
       specified. The locked cell figure is a ceiling.
     - First synthesis at 4 and 2 lanes (runs page)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The feeder restarted its prefetch when it saw ``row_sync``, two to
       five cycles before the far tiles flushed their queues, so tile 3's
       flush removed a freshly read word 0 and every column took its
       neighbour's gain.
     - high
     - Every feeder stops reading from edge R+2 and drops reads in flight.
       The feeders of tile ``t`` restart only at R+t+4, after that tile's
       flush. The least lead (14) is derived from the hops and the read
       latency.
     - ``long_blank`` with different gains in words 0 to 4
   * - S2
     - A three-word queue left no slack in the credit loop in one slot
       phase, so a one-cycle gap or a 17-cycle blanking made a word arrive
       a cycle late.
     - high
     - Four words. The loop from a pop to the refill is at most seven
       cycles in either phase, against eight.
     - ``rows`` (one-cycle gap, 17-cycle blanking) and ``workload``
   * - S3
     - The calibration had no reference for the output error, so on a lit
       scene the term was just the dither sign and gains wandered.
     - high
     - The term correlates the reset sample's dither with the deviation of
       the reset value from a running lane reference, which carries no
       scene (plan, Background calibration). A first fix that compared each
       pixel with the lane's previous one failed the model's convergence
       test on a lit scene, because a column's coarse error against its
       neighbour outweighs the dither error.
     - Model test: convergence from 1% off on lit and dark scenes, and the
       inverted rule drifting away
   * - S4
     - A core reset during a pending bank access left the ring's access
       busy for ever.
     - medium
     - The ring ends a busy access as refused when the core's initialized
       level falls. The core takes requests only while initialized.
     - ``core_reset``
   * - S5
     - A bank access made while no rows run was never served, because the
       only window was between a drain and the next prefetch.
     - medium
     - Prefetch starts only after ``row_sync``, and a bank that holds no
       word of the current row serves an access at any time.
     - ``access`` (write and read while rows are stopped)

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - With 3 LSB rms column offsets of the reset level, the clamp of 127
       counts sits only 2.6 sigma out, so about 5% of the columns were
       still more than 12 LSB off after 6,400 rows in a model of one lane
       (worst 33 LSB, 131 pixel LSB at full coarse range).
     - high
     - Fixed at the RTL freeze, in the model, RTL and bench together. The
       wider term first planned here (clamp to 511 and add ``e >> 2``) still
       left 3 to 6% of the columns behind in the model. The deviation is now
       taken in steps of 8 counts and clamps at 512 counts, and the
       accumulator counts only terms of alternating dither (plan,
       "Background calibration").
     - Model spread test with offsets alone (at most 2 of 256 columns more
       than 12 LSB off after 6,400 rows, none over 20), and ``workload`` and
       ``model`` for the RTL
   * - T2
     - One column whose reset level sits a coarse step above its
       neighbours pulls ``m`` by 256 counts, and the next ten or so columns
       in lane order then see clipped deviations and stay 9 to 60 LSB off.
     - medium
     - Fixed at the RTL freeze. ``m`` moves by half the clamped deviation,
       so one column shifts it by 32 counts at most (plan, "Background
       calibration").
     - Model spread test with one column four coarse steps up (the same
       bounds for the others), and ``workload`` and ``model`` for the RTL
   * - T3
     - With the word update four edges after its signal sample, the last
       write-back of a row leaves the tile at R+3 when the last signal
       sample is at R-1, and a drain that looked only at ``coef_busy`` at
       R+4 could let a pending access to the same word go first.
     - medium
     - The RTL already holds ``coef_busy`` through the ``wb_valid`` cycle
       and the feeder's drain also waits for ``wb_valid``; the plan now
       says so.
     - ``access`` (word 255 at minimum blanking)
   * - T4
     - A ``row_first`` restarts the row count, so across a frame boundary
       up to 120 terms add up before a step, and a column 7% off can
       saturate the accumulator without any host write.
     - low
     - The plan now states it. Saturation is handled, so no design change.
     - ``carry`` (over 100 counted terms across a ``row_first`` saturate
       the accumulators with no host write) and ``saturation``
   * - T5
     - The dither term uses ``G >> 2``, so the loop cannot tell ``G`` values
       apart in their two low bits and settles within four LSB of ``S``.
     - low
     - The plan now states the resolution. A full-precision dither term is
       a possible later change.
     - Model convergence tests
   * - T6
     - The hop budgets (row 3.5 and 3.6 ns, ring 25 and 25 ns) leave no room
       for the offset between two tiles' mean clock arrivals, up to 0.2 ns
       in the core tree and 1.0 ns in the ring tree.
     - low
     - The top's tree holds the four ``clk`` pins within 0.15 ns and the
       four ``ring_clk`` pins within 0.5 ns of each other, and the hop
       budgets are derived with those offsets (plan, "Timing budgets"):
       row 3.6 in and 3.7 out, ring 25.6 both ways, with negative output
       minimums that hold the data past the next tile's edge.
     - Top clock check (tile pins' spread), tile sign-off port budgets, top
       sign-off hold and setup on the hops

Fourth review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - U1
     - A ring reset while the core holds an access that waits for blanking,
       then a command in the first frame after release: by the documents
       alone, the held access's acknowledge could answer the new request.
     - high
     - The RTL already finishes a withdrawn access without an acknowledge
       and takes a new request only after it. The interface now says so.
     - ``ring_reset`` (four old and new pairs)
   * - U2
     - A command accepted while the old acknowledge is still high could
       complete at once and return the old word.
     - high
     - The request already waits for the synchronized acknowledge to fall.
       The interface now says so.
     - ``access`` (second command at each ring edge around ``done``)
   * - U3
     - A core reset after the acknowledge rose but before the ring saw it:
       the interface said refused, the mechanism can give done.
     - medium
     - The interface states that the order is free.
     - ``core_reset`` (``rst_n`` at 40 cycles around an acknowledge)
   * - U4
     - The plan's flush at ``row_sync`` read as dropping an access read in
       flight.
     - medium
     - The RTL completes every served access. The interface says a
       ``row_sync`` never drops one.
     - ``access`` (``row_sync`` at 28 offsets around a serve)
   * - U5
     - The plan named three crossing flags where there are four.
     - low
     - Text fixed.
     - Sign-off ``crossings``
   * - U6
     - At the accumulator's clamp, bit 0 no longer records the dither.
     - low
     - The plan states the exception. The model and the RTL agree on it.
     - ``saturation`` and ``carry``
   * - U7
     - A word that misses its step row keeps its sum for 64 more rows.
     - low
     - The plan states it. Saturation is handled.
     - ``carry`` (a step row that ends before the word's column, and the
       kept sum stepped 64 rows later) and ``config`` (a step row with the
       calibration enable clear)
   * - U8
     - At two lanes the start of ``m`` was given per lane, not per slot.
     - low
     - Text fixed. The RTL keeps one reference per slot.
     - ``model`` (first rows after reset)
   * - U9
     - The freeze note and the clamp limits were misstated (-512 to +504).
     - low
     - Text fixed.
     - None needed
   * - U10
     - The read stages add 33 nets a tile to the channel past the lower
       SRAM row, which the floorplan count left out.
     - low
     - The plan counts about 223 nets against about 139 tracks on each of
       Metal2 and Metal4.
     - Top global route (no overflow)

Four-lane form
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - At 62% the four-lane tile (placement trial 900.48 by 555.66 um)
       needs 84% to fit the release's tile outline, and at the release's
       tile width the die is about 3,857 by 1,111 um, 3.5 to 1.
     - high
     - The form has its own sign-off names and limits. The tile is widened,
       the extra width going into the channel between its two banks, so
       that the die comes to four to one (plan, "Four-lane form").
     - The form's first floorplan, tile 990.72 by 498.96 um at 61.99% and
       die 4,218.24 by 1,054.62 um, 4.00 to 1; its floorplan checks
       (utilization, outline aspect); its outline limits at its RTL freeze
   * - L2
     - With a queue of three words, column c+3 enters S0 at e+6, and in
       the late slot phase its refilled word lands at e+7. With no
       backpressure every later column of the row takes the wrong word.
     - medium
     - Four words and four prefetch reads, as the specification has them.
       One cycle of slack remains at four lanes.
     - ``config``, ``core_reset`` and ``rows`` at four lanes: rows at
       minimum blanking and the least lead in both slot phases, every
       pixel against the model (``make slot-phase-check``)
   * - L3
     - The count rule picks two lanes again (98,331 cells at four, 71,055
       at two), so the derivative would not reach 528 cycles a row.
     - medium
     - The rule chose the release. The four-lane form is built with
       ``LANES = 4`` because the row time needs it, and its count is
       recorded against the estimate.
     - The form's bench under its locked limits (``FIGURE lanes 4``, row
       time 528 cycles); its first synthesis count (runs page, "Four-lane
       form: first synthesis and trial")
