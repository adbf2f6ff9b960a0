# Requests from the top level to the common flow

These are changes in `flow/common/` and `scripts/` that the top needs. Each has a
work-around inside `flow/cadc_top/` until it is made.

## Scan

- `scan::clock_root` stops with FLW-901 at the top's clock mux
  (`u_clock_mux.u_mux`, `sg13g2_mux2_2`), so `scan::stitch` can't group the top's
  flops. We would like a list of mux masters whose functional input (`A0`) it
  follows, or a `clock_root` that takes such a list. Meanwhile `flow/cadc_top/scan.tcl`
  has its own `top_clock_domain` and calls `sync_units`, `bands`, `order_units` and
  `connect_chain` itself.
- Chain 7 of the top does not start at a port. The top's ring flops go between
  `u_tile3/scan_out[4]` and `scan_out[7]`, since the RTL wires `scan_in[7]` through
  the four tiles first. `scan::connect_chain` and `scan::trace` take only ports. We
  would like both to take an instance pin (`INST/PIN`) as the input. Meanwhile the
  top splices chain 7 itself, and its line in `scan_chains.txt` reads
  `chain u_tile3/scan_out[4] scan_out[7] ring_clk N`, the top's flops only. The
  scan flush simulation has to put the tiles' ring chains ahead of it.
- The hops through the tiles are written to `scan_tile_hops.txt` beside
  `scan_chains.txt`, one line per chain.

## Floorplan check

`flow/cadc_top/floorplan.toml` holds the top's targets in the tile's keys. Three
checks of `scripts/check_floorplan.py` can't judge the top as they stand:

- `utilization.start` needs a utilization setting and a target. The top has no
  utilization target. Its cells sit in strips around 20 fixed macros, so cell area
  over the core (about 8%) says nothing. We would like the section to be optional,
  or to count the free area (core less macros and blockages) instead.
- `pins.lanes` splits the core into equal lanes. The top's column and pixel pins
  lie under and over the tiles, which start after the 100 um west strip, so tile 0's
  east bits fall into the second lane. We would like a `tile_bus` rule that takes
  the macro boxes of `u_tile0` to `u_tile3` as the lanes. Until then the top sets
  `lanes = 0`.
- `scan.coverage` counts every scan flop, but `floorplan_report.tcl` traces only
  from ports, so the 298 ring flops of chain 7 are never counted. This needs the
  instance pin input above, with `CADC_SCAN_INS` accepting `u_tile3/scan_out[4]`.

The top's floorplan hook writes `floorplan_sizing.json` with the keys `cells`,
`cell_area_um2`, `core_width_um`, `core_height_um`, `rows` and
`free_area_um2`, and no `utilization_target_pct`.

## Tile views

The top reads the tile's views from `CADC_TILE_VIEWS`, by default the tile's
results folder named in the common README. A run before `make cadc_tile-abstract`
can point it elsewhere on the command line.
