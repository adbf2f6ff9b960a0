First full pass of the tile
===========================

The two-lane tile went from synthesis to GDS in one run of the flow
(4 threads), and ``signoff run signoff/cadc_tile.toml`` then ran every
check on it, with the bench as it stood then. Detailed routing ended with
no violation (124 at the first iteration, 0 from the fourth), and the
kit's DRC deck and LVS passed. These checks passed: lock, design, size,
structure, antenna, equiv, placement, grid, lvs, crossings, parasitics,
corners, bench, routing, rtl, clocks, constrained, exceptions, coverage,
drc.

What failed, from the run's own lines, and what followed:

* gatesim, power and ir::

     fail final/test=workload,seed=1: fails from seed1, seed2, seed3, ones:
     BENCH FAIL, after: ERROR 1549.8 ns, cycle 216: scan_out 80 in functional mode

  The bench held ``scan_out`` at 0 in functional mode, which is true of the
  RTL (its outputs are tied low until scan is stitched) but not of the
  final netlist, where ``scan_out`` shows the last flop of each chain. The
  check was taken out of the bench, so the power and drop figures are still
  to come.
* sdc: every port item failed with "no [[timing.port]] gives input_ns".
  The tile's budgets were in its SDC but not in its sign-off configuration.
  They are now entered there, as the plan derives them.
* slack::

     fail setup/func/slow_1p08V_125C: -0.008772 ns, col_valid to
       g_lane[0].u_input.waiting_sample[19]$_DFFE_PN0P_/D; 2 of 3294 endpoints miss
     fail output_hold/shift/slow_1p08V_125C: -0.33895 ns, ring_out_sync$_DFF_PN0_/Q to ring_out_sync

  The setup miss is 9 ps on two endpoints behind ``col_valid``. The hold
  miss is the plan's case R8 inside the tile: in shift the ring stage's
  flops see ``ring_clk`` at 0.21 ns while the core registers, clocked
  through the ``clk`` pin, see it at 1.16 ns, so the ring output leaves
  about a nanosecond ahead of the mean arrival. The ring tree must be built
  to the core tree's arrival.
* electrical: ``scan_in[4]`` and the five ``scan_out`` ports meet logic
  with no buffer. Scan stitching comes after the ports are buffered.
* mutants (the tile's own draw): 23 of 30. Survivors include the reset of
  ``row_out_blank`` and the clock gates' test enable, which change only
  clock gating, and bits of the Booth rows and prefix adders.
* record: no row in ``runs/signoff.csv`` yet.

===================  =========
Figure               Value
===================  =========
die                  900.48 x 408.24 um
placed cells         17,601
utilization          72.6%
setup slack, slow    -0.009 ns
hold slack, func     +0.044 ns (fast)
hold slack, shift    -0.339 ns (slow)
clock latency        1.16 ns (slow)
clock slew           46 ps (typical)
lines, branches      97.8%, 92.2%
router violations    0
===================  =========

Not run in this pass: power and static drop (the workload failed on the
netlist), the scan flush on the routed netlist, and the model-versus-flat
comparison.
