Top placement on the four-lane tile
===================================

The top was first placed on the views of the placed four-lane tile, before
the lane count was settled. The die was 3,858.72 by 1,141.56 um, every size
taken from the tile's and the SRAM's LEF by query. Setup at the slow corner
(ideal clocks, placement parasitics) was -0.49 ns before repair and +0.05 ns
after it, with TNS 0.

The deepest path was the read data of a bank access, from
``u_ring_core.acc_pending_addr[9]`` to ``u_ring_core.acc_rdata[16]``: a
32-bit, 16-to-1 select of the banks' capture registers that spans the die in
one cycle, 14 stages before repair. It met only after repair. A register in
front of the select, one per tile, would give it margin.

Hold at the fast corner read -0.49 ns with ideal clocks and was left to the
clock tree. The run was repeated on the two-lane tile (run table).
