Second full pass of the top
===========================

The top was built again from synthesis to GDS (8 threads) with the fixes of
the first pass: scan ports buffered and given a hold budget in the flow,
repair aiming 50% below the slew limit and 30% below the capacitance
limit, and the crossings listed. Global routing ended with no overflow, no
setup miss after repair and hold +0.031 ns after 103 buffers. Detailed
routing ended with no violation in 32 minutes, antenna repair included.

``signoff run signoff/cadc_top.toml`` then passed lock, design, size,
structure, equiv, crossings, placement, antenna, bench, grid, rtl,
parasitics, coverage, corners, constrained, exceptions, routing, macros,
sdc, gatesim, power, ir, lvs and mutants (27 of 30, 16 of 20). Against the
first pass, crossings, exceptions, the port buffers, scan hold and the
clock pins' slew now pass.

What still fails::

   fail setup/func/slow_1p08V_125C: -1.0824 ns, u_ring_core.acc_pending_addr[9]$_DFFE_PN0P_/Q
     to u_ring_core.acc_rdata[16]$_DFFE_PP_/D; 34 of 8268 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.10233 ns, col_data[126] to u_tile1/col_data[58]; 117 of 8238 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.46314 ns, u_row_ctrl.core_ready$_DFF_PN0_/Q
     to u_ring_ctrl.u_core_ready_sync.sync_stage1$_DFF_PN0_/D; 6 of 7983 endpoints miss
   fail slew/func/slow_1p08V_125C: 25 pins over; worst ANTENNA_84/A 4.289 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_ring_ctrl.access_data_high[10]$_DFFE_PN0P_/Q 432.3 fF
   fail port_skew/func/slow_1p08V_125C/clk: 0.76362 ns (at most 0.5), u_row_ctrl.row_out_blank$_DFF_PN0_/CLK at 4.121, mean 3.357

The setup path is the bank read-data select: ``acc_pending_addr`` drives a
NAND and an inverter of the smallest size into 113 and 203 fF (0.93 and
1.53 ns), then a 16-to-1 select spread over the banks, 7.7 ns of data path
in all. Repair saw it met at global routing, so the routed nets are longer
than their estimate, and no repair runs after detailed routing. Raising the
repair margins cut the slew misses from 101 pins to 25 and the capacitance
misses from 14 to 7, but did not reach this path. The remaining slew misses
are the routing step's antenna diodes on nets that cross the die.

The own checks on this layout (nominal parasitics)::

   FAIL flat-timing: worst setup -0.497 ns (func slow), worst hold -0.524 ns (shift slow)
   FAIL model-check: 1588 pins compared in 6352 checks, worst difference +0.291 ns at
     u_tile1/wb_valid[0] (setup func slow), limit 0.100 ns, 2804 over the limit, 0 unmatched
   FAIL clock-check-top: insertion 4.310 ns, skew 1.132 ns over 9572 core registers,
     ring +0.289 ns from the core mean in shift, over the limit: core skew
   PASS channel-check: widest channel 29.76 um (u_tile0 to u_tile1), limit 30.00 um
   PASS tm2-check: widest TopMetal2 line 4.50 um
   1836 shift cycles, 0 of 8 chains failed          (scan flush of the top)

The clock check shows why skew and the model comparison miss. The top's
registers arrive at 3.42 ns on average and the tiles' at 3.92 to 4.13 ns,
because behind the slow edge at the tile pins the tile's own latency is
1.26 ns, where its Liberty view gives 1.0 ns and the tree was balanced to
that. The SRAM clock pins come 0.24 to 0.48 ns before their tile's pin.
The trees were balanced with placement parasitics, and global routing moved
each group by a different amount.

=========================  ==============  ==============
Figure                     First pass      Second pass
=========================  ==============  ==============
setup slack, slow          -1.068 ns       -1.082 ns
hold slack, func           -0.171 ns       -0.102 ns
hold slack, shift          -0.588 ns       -0.463 ns
slew misses (slow)         101             25
capacitance misses (slow)  14              7
unlisted crossings         126             0
core skew (own check)      0.705 ns        1.132 ns
model against flat, worst  +0.363 ns       +0.291 ns
=========================  ==============  ==============

Next: a register in front of the bank read-data select, the tiles' clock
pins driven by a buffer each beside the pin so that their edge matches
their view, the groups balanced again on routed parasitics, and a working
ECO stage. The ECO script (``flow/cadc_top/eco.tcl``) repaired 125 cells
on a copy of the tile, but the router then stopped on wires of the routed
database that it cannot read::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(200.64, 407.82) end=(201.12, 399.84), layer Metal3 on net pix_data[9]

so no ECO has been applied to either level.
