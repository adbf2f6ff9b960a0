Fifth layout of the top
=======================

The top's floorplan check (``make cadc_top-check-floorplan``) had failed on
the third and the fourth layout, and the runs of the own checks recorded for
them (``own_s14``, ``own_s15``) did not show it. The first covered every own
check and its log holds the failure, and the second ran only the flat, model,
clock, scan, channel and TopMetal2 checks. Run again on the fourth layout
after its sizing ECO (``own_s17``), the check gave one failure out of 74::

   FAIL scan.direction u_tile3/scan_out[4]: 1 steps west by more than 80 um
   73 passed, 1 failed

Chain 7 takes the top's ring registers, west to east. The step back was
inside one synchronizer, whose first stage global placement had left 850 um
east of its second stage, by the logic in the core domain that drives it::

   296  u_ring_ctrl.u_core_ready_sync.sync_stage1$_DFF_PN0_   x 960.24 um
   297  u_ring_ctrl.u_core_ready_sync.q$_DFF_PN0_             x 113.28 um

The chain keeps a synchronizer's stages next to each other in the shift
order, so the chain followed the placement back west. The check was right:
besides the long scan step, the wire between the stages belongs inside the
synchronizer, and the clock pin of the far first stage had needed the ECO's
clock sink buffer (``clock_sink_buffer_0``, 0.188 ns of slew).

Fix
---

The top's scan script now puts every synchronizer's first stage beside its
second stage right after global placement, before the chains are ordered,
and detailed placement legalizes it. It moved 15 first stages, the farthest
from 864.5 um away::

   [INFO FLW-0986] 15 synchronizer first stages put beside their second, the farthest 864.5 um away.

The floorplan check on the placed top then gave 74 passed and 0 failed.
``make cadc_top-eco`` rebuilt the top from global placement in 40 minutes on
8 threads. Detailed routing ended with no violation after 1,195 s, and the
ECO, which now sizes instead of swapping pins, had little left to do::

   == Routed layout            (worst slack from the flow's constraints)
   [INFO FLW-0990] ECO: 1 hold cells on paths that miss setup made plain buffers.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 14 hold buffers.
   [INFO FLW-0991] ECO: 34 new or resized cells, 65 nets to route again.
   == After the ECO            worst slack max 0.076   min 0.034

Slew and capacitance after the ECO
----------------------------------

Sign-off of that layout without DRC (``top_s18_rec``) passed every group
but the electrical limits, with two nets over::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst _18323_/A 2.524 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[10].u_bank.dout[29]$_DFF_P_/Q 356.3 fF (at most 300)

Both were in the ECO's own report on the routed layout, before and after its
repair, so ``repair_design`` had found them and changed nothing. Each net
crosses the lower SRAM row: an ``sg13g2_o21ai_1`` of the access data path in
strip A drives a feeder gate in strip B, and bank 10's read register in strip
B drives a tile input buffer and the ring core's select in strip A. Repair
buffers a net on its own estimate of the wire, which is shorter than the
routed one here. The ECO now puts a ``sg13g2_buf_4`` beside the driver of
every signal net still over a limit after repair (``insert_buffer``; without
``-buffer_name`` this OpenROAD stops on signal 11 in ``makeNewInstName``)::

   [INFO FLW-0985] ECO: 2 nets over the slew or capacitance limit after repair get a buffer at their driver.
   [INFO FLW-0991] ECO: 36 new or resized cells, 69 nets to route again.
   == After the ECO            worst slack max 0.076   min 0.034

and its final report lists no slew or capacitance violation.

The sign-off run that recorded the fifth layout's figures (``top_s19_rec``,
every group but the DRC and LVS decks) passed all 28 checks that it ran.

.. list-table:: Top, fourth and fifth layouts after the ECO stage
   :header-rows: 1

   * - Figure
     - Fourth, sizing ECO (``top_s17_rec``)
     - Fifth (``top_s19_rec``)
   * - setup, slow
     - +0.060 ns
     - +0.076 ns
   * - hold, fast
     - +0.023 ns
     - +0.067 ns
   * - slew and capacitance pins over
     - 0 and 0
     - 0 and 0
   * - top floorplan check
     - 73 passed, 1 failed
     - 74 passed, 0 failed
   * - cell area
     - 419,448 um2
     - 420,600 um2
   * - power, typical, tiles included
     - 173.9 mW
     - 173.8 mW
   * - static drop, VDD and VSS
     - 0.099% and 0.115%
     - 0.096% and 0.105%

The DRC and LVS decks ran on the fifth layout in ``top_s19_rel`` and the own
checks in ``own_s19``, and the closing ``make signoff`` run repeated both.

Seen and left alone
-------------------

The ring reset synchronizer (``u_ring_reset_sync``) is placed near x =
2,890 um, in the middle of the ring registers that it releases, while the
plan then put the reset synchronizers in the west strip. Its two stages sit
together, and nothing was changed there. The plan now says where both
synchronizers lie.
