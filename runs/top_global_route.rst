Top at two lanes: clock tree and global route
=============================================

The top was placed on the routed two-lane tile's views and taken through its
own clock tree to global routing, on 4 threads.

Placement first put feeders and the hold buffers of the SRAM inputs into the
channels between the tiles, and global routing overflowed over the tiles.
Strips A and B were made ten rows deeper (113.4 and 123.14 um in place of 75
and 85), which the die height of about 963 um still holds. A short
diagnostic global route of three iterations then gave 9,295 overflows with
the tile's layer adjustments and 1,606 with Metal2 and Metal4 at full
capacity, because about 940 nets climb past the lower SRAM row through the
channels. The full run with full capacity on those layers ended with no
overflow and 2,957 mm of wire.

====================  ==========  ==========  =====================
Stage                 Setup slow  Hold fast   Note
====================  ==========  ==========  =====================
placement             +0.02       -0.50       ideal clocks
clock tree            -0.22       -0.01       TNS -0.82 / -0.03
global route          -2.71       -2.74       before repair
global route          -0.61       -2.27       repair stopped
====================  ==========  ==========  =====================

Setup misses at global route were mostly bank read data into
``u_ring_core`` (the 16-to-1 select noted at the first placement). Hold
repair found 1,621 endpoints, the worst in the ring domain
(``u_ring_ctrl.read_value``), and stalled at -2.27 ns. The ring tree spreads
1.2 ns from the west strip to the ``ring_out`` registers 3.8 mm east, and
placement put the ring controller in the channel between tiles 0 and 1, not
in the west strip. The SRAM clock pins arrive 0.3 to 0.6 ns after their
tile's clock pin instead of level with it, which would need about 1,400 hold
buffers on SRAM inputs at the fast corner. Detailed routing was not started.

Clock arrivals at the slow corner: top core registers 4.16 to 4.67 ns (mean
4.37, limit 5.1), tile clock pins 3.23 to 3.60 ns, ring registers 4.11 to
5.30 ns (mean 4.40). These rest on placement parasitics and the tile's views,
so they are estimates.

Next: keep the ring controller in the west strip, balance the ring tree,
bring the SRAM clock pins level with their tile's pin, and add a register
stage in front of the bank read-data select.
