Top clock trees by strip
========================

The top's first tree was built by the tree builder over all core sinks at
once. A global route of that database (4 threads), with parasitics from the
route's estimate, showed why hold repair had stalled at -2.27 ns::

   clk n=3032 min 3.653 max 9.201
   3.199    4.720 ^ clkbuf_1_0_4_core_clk_regs/X (sg13g2_buf_16)

The tree's upper levels were placed in the middle of the die and joined
across the SRAM rows. The net ``clknet_1_0_3_core_clk_regs`` runs 325 um
north, but its route guides cover 6,185 um, because the SRAMs block Metal1
to Metal4 and the channels beside them are full. One buffer on such a net
took 3.2 ns at the fast corner, so the registers' clock spread over 5.5 ns.

The tree is now built by strip (plan, "Timing budgets"). Every sink goes
into a group by the strip that holds it, each group gets a root buffer and
a tree of its own, and after the tree delay cells go ahead of each root
until the groups meet one arrival. In the clock hook of the run::

   clock_a: mean arrival 3.815 ns at slow, 3.815 ns at its registers.
   clock_tiles: mean arrival 2.521 ns at slow, 3.521 ns at its registers.
   clock_root_a_delay: 2 delay cells, mean arrival 4.173 ns against 4.145 ns.
   clock_root_tiles_delay: 3 delay cells, mean arrival 3.169 ns against 3.143 ns.
   ring_clock_root_ring_west_delay: 6 delay cells, mean arrival 4.122 ns against 4.145 ns.

The tree builder moves each root to the middle of its group, so the nets
from the clock mux to the roots are long, and the repair buffers them.

The same global route also showed the worst setup path: an SRAM address
bit whose register sat at (1241, 684), in strip B, while the pins of its
SRAM (bank 4, lower row) face strip A. Its net detoured 6 mm round the
SRAM. The placer had put the lower banks' feeders of tile 1 on the wrong
side of their SRAM. The registers on the SRAM pins (75 for each bank) are
now placed by script in six rows under each SRAM's keep-out before global
placement, and held there.

====================  =================  ==================
Global route          First top tree     Trees by strip
====================  =================  ==================
overflow              0                  0
wire length           2,957 mm           2,678 mm
setup before repair   -2.71 ns           -0.66 ns
setup after repair    -0.61 ns           +0.043 ns
hold after repair     -2.27 ns           -0.085 ns
hold buffers          repair stopped     663 after the tree
====================  =================  ==================

The remaining hold miss is on ``u_ring_core.acc_rdata``, the bank read data
that comes through a 16-to-1 select from every bank: the nearest banks' bits
need delay that the furthest banks' bits cannot take. The repair left it,
and it goes to the ECO stage on the routed layout.
