# Requests from the top level to the common flow

These are changes in `flow/common/` and `scripts/` that the top needs, with the
work-around that `flow/cadc_top/` keeps until each is taken up.

## Scan

- `scan::clock_root` now follows the functional input (`A0`) of a clock mux and
  `scan::trace` takes an instance pin as a chain input, so the top's chains are
  traced and counted by the common code (3,444 of 3,444 scan flops in the
  closing run, chain 7 from `u_tile3/scan_out[4]`).
- `flow/cadc_top/scan.tcl` still stitches with its own `top_clock_domain` and
  calls `sync_units`, `bands`, `order_units` and `connect_chain` itself. It could
  move to `scan::stitch` now, once the splice of chain 7 at `u_tile3/scan_out[4]`
  is supported there.
- Chain 7's line in `scan_chains.txt` reads
  `chain u_tile3/scan_out[4] scan_out[7] ring_clk N`, the top's flops only. The
  scan flush simulation has to put the tiles' ring chains ahead of it. The hops
  through the tiles are in `scan_tile_hops.txt` beside it, one line per chain.

## Floorplan check

The top is checked with the common keys (`make cadc_top-check-floorplan`, all 74
checks pass on the placed top). Its utilization counts against the free area in
`floorplan_sizing.json`, and the column and pixel bits are held over their own
tile by `[[pins.tile_bus]]`. The report is taken after detailed placement,
because global placement leaves about a thousand cells inside the SRAM keep-outs.

## Tile views

The top reads the tile's views from `CADC_TILE_VIEWS`, by default the tile's
results folder. Its clock tree must be built on the routed tile's views
(`make cadc_tile-abstract`). The placed views
(`make cadc_tile-abstract TILE_ABSTRACT_FROM=3_place`) give the tile's clock pin
an insertion of about 5 ns, and a tree built on them delays every top register
by as much.
