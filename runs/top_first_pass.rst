First full pass of the top
==========================

The top went from synthesis to GDS three times in this pass, each time on
the tile's second-pass views, and ``signoff run signoff/cadc_top.toml``
ran every check on the second layout.

Detailed routing
----------------

The first run stalled. After five iterations the router was down to 71
violations and then spent over ten minutes on one worker::

   [INFO DRT-0199]   Number of violations = 139.
   [INFO DRT-0199]   Number of violations = 119.
   [INFO DRT-0199]   Number of violations = 71.

The violations were Metal2 shorts and spacing at x = 592 um, in the
channel between the two lower SRAMs of tile 0, on nets of the ring
controller, which placement had put there. Those channels carry the
coefficient and pixel buses north. They now hold soft blockages, so no cell
is placed there while repair buffers still may be (``flow/cadc_top/macros.tcl``).
The run was stopped. In the second run the ring controller sits in the west
strip, and detailed routing ended with no violation after 23 minutes on
12 threads, antenna repair included::

   [INFO DRT-0199]   Number of violations = 12174.   ...   = 0.
   [INFO DRT-0199]   Number of violations = 2008.    ...   = 0.

Its GDS step then stopped because the tile's GDS was not among the merged
files (``LEF Cell 'cadc_tile' has no matching GDS/OAS cell``). The top's
configuration now merges the tile's ``6_final.gds`` as well.

Sign-off run 1
--------------

On that layout these checks passed: lock, design, size, structure, equiv,
antenna, parasitics, grid, corners, bench, rtl, placement, gatesim,
constrained, routing, sdc, power, ir, lvs, mutants (27 of 30, 16 of 20)
and drc, whose deck took 2 hours (7,420 s) and found no violation. The
check ``levels`` failed because the tile's report that it reads ended FAIL
on pending rows that had nothing left to fail.
What failed, in the run's own lines::

   fail setup/func/slow_1p08V_125C: -1.0676 ns, u_ring_core.acc_pending_addr[8]$_DFFE_PN0P_/Q
     to u_ring_core.acc_rdata[16]$_DFFE_PP_/D; 24 of 8269 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.58812 ns, scan_in[4] to u_row_ctrl.row_index[1]$_DFFE_PN0P_/SCD
   fail output_hold/shift/slow_1p08V_125C: -0.2118 ns, ring_out_data$_DFF_PN0_/Q to scan_out[7]
   fail slew/func/slow_1p08V_125C: 101 pins over; worst _12154_/S 4.134 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 14 pins over; worst u_ring_ctrl.access_data_high[7]$_DFFE_PN0P_/Q 485.6 fF
   fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[4], scan_in[5], ...
   fail slew/func/typ_1p20V_25C: 212.27 ps (at most 150), u_ring_ctrl.acc_addr[11]$_DFFE_PP_/CLK; 2 of 3306 pins over
   fail unlisted/func: 126 crossings with no [[crossing]] entry
   fail reset/rst_n: ring_rst_n reaches u_tile0.ring_rst_n, which is no flip-flop
   fail reasons: 1 of 22 exceptions have no reason

The setup misses all sit behind nets that cross the die with too little
drive: the select of the bank read data (``acc_pending_addr``), the feeder
state that compares it, and a feeder's slot bit, all with slews of several
nanoseconds. At global routing the repair had met setup (+0.035 ns), so the
nets grew in detailed routing and its antenna diodes. Repair now aims below
the limits (slew margin 50%, capacitance margin 30%). The scan ports had no
hold budget in the flow's constraints, which carried the functional mode's
false paths, and the top's own scan ports had no buffer. The flow now times
them with the shift mode's hold budget and buffers every scan port after
stitching. The crossings were entered in the top's configuration from the
run's drafts, the tiles' reset pins as taken by the tiles' own synchronizers,
and the exception without a comment got one.

The own checks on this layout::

   FAIL flat-timing: worst setup -0.486 ns (func slow), worst hold -0.471 ns (shift slow)
   FAIL model-check: 1588 pins compared in 6352 checks, worst difference +0.363 ns at
     u_tile0/wb_valid[3] (setup func slow), limit 0.100 ns, 3170 over the limit, 0 unmatched
   FAIL clock-check-top: insertion 4.515 ns, skew 0.705 ns over 9572 core registers,
     ring -0.436 ns from the core mean in shift, over the limit: core skew

The Liberty view reads setup about 0.1 ns better than flat timing at the
median (from -0.26 to +0.36 ns), and hold about 0.07 ns worse. The view's
arcs assume an ideal clock edge at the tile's pin, while the top's tile tree
delivers a slow one over 2.8 mm. That is the likely cause, and it is not
yet fixed.
