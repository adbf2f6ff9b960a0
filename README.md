# thurles-cadc: column ADC back end

This block turns the raw codes of the 4,096 column converters of a
12.6-megapixel industrial image sensor into 14-bit pixels. For every column
and row it takes a reset and a signal sample (7-bit coarse count, 9-bit
residue, dither sign), scales the coarse count by the column's inter-step
gain, removes the dither, subtracts reset from signal, applies black level
and digital gain, and saturates. A background loop tracks every column's
gain from the dither. The block is hardened on IHP SG13G2 at 140 MHz as four
copies of one calibration tile (`cadc_tile`) under a top level (`cadc_top`)
with sixteen 256x32 SRAM banks, a configuration ring with CRC-8 frames, and
full scan.

![Routed top level: four tiles along the south edge, two SRAM rows above](runs/cadc_top_routed.png)

## Status

Not signed off. The tile is: its third-pass layout gives SIGNOFF PASS, and
its figures are recorded in `runs/signoff.csv` (sign-off run
`tile_s8_record`). The top's third layout misses the items below, each in
`signoff/pending` with its figure. The RTL is frozen at `ca25cf6` after three
changes made on reasons from reports and reviews (plan, "RTL freeze"). The
tile's layout was built from the RTL and flow of `54c2391` (whose functional
constraints still held `ring_out` to -1.1 ns, which the flow's own -1.2 ns
overrides), and the top's third layout from the flow of `f7ebb9d`, with the
run named in each row below. The run table and its records are in `runs/`.

Closed:

- the plan, the interface, the design review table with four reviews and
  the integration notes (all in `doc/`);
- the reference model with its tests, among them the calibration's
  convergence with column offsets and with an outlier column, and the
  bench's generated cases;
- RTL of both levels at two lanes, the lane count taken from one size
  package by the RTL, both flows and the bench (`FIGURE lanes 2`);
- the self-checking bench, 11 runs: coverage 99.7% of lines and 99.4% of
  branches at the top (100% and 99.2% at the tile), mutants 28 of 30 and
  19 of 20 at the top, 27 of 30 and 18 of 20 at the tile, both levels'
  mutants in the landing check;
- the tile: SIGNOFF PASS with setup +0.142 ns and hold +0.081 ns, its views
  at slow, typical and fast written one corner a session behind the edge
  of the top's pin buffers;
- the top's third layout: routed with no violation and no overflow, LVS
  clean, port skew met, the bank read-data select no longer in the setup
  report;
- on the third layout, the scan flush through all 8 chains of the top and
  the tile's chains, the channels, the tile's clock tree, the hold buffers
  and the TopMetal2 spacing, each check seen to fail on a bad input, and
  `make signoff`.

Open:

- the top's setup at slow: -1.218 ns on 148 endpoints from the west strip
  to the feeders across the die, because the west strip is clocked 0.9 ns
  after strip A on the routed parasitics and hold delay cells sit at the
  driver of the row-sync net;
- the top's hold: -0.240 ns on six scan paths inside the ring core, in both
  modes, and -0.113 ns at fast in shift into a ring synchronizer;
- the top's electrical limits: 6 pins over the slew limit, 7 over the
  capacitance limit and one over the fanout limit; one clock pin at 283 ps
  of slew at typical against 150 ps;
- the ECO stage: on the third layout it cleared hold and all but 7 setup
  endpoints, but its full reroute left minimum-area shapes and overlapping
  tie cells, so its layout is not used and `make signoff` does not run it;
- the top's DRC: the third layout's deck had not ended when this landed;
  eight of its nine parts ended with no marker, the longest after two
  hours, and the last was still running after 2 hours 20 minutes;
- the top's clock check (skew 0.896 ns against 0.7 ns, tile clock pins
  0.270 ns apart against 0.15 ns, SRAM pins up to 0.237 ns from their
  tile's against 0.15 ns, ring 0.512 ns from the core mean in shift against
  0.5 ns), flat timing (setup -0.898 ns, hold -0.296 ns) and the tile model
  against flat timing (2,426 of 6,352 pin checks over 100 ps, worst
  -0.581 ns, median +0.002 ns);
- the top's sign-off record, which waits for its final layout.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with 5% OCV | 7.142 ns, slack at least 0 | tile +0.142 ns; top -1.218 ns | `tile_s8_record`; `top_s8` |
| Hold, slow and fast, both modes | at least 0 | tile +0.081 ns; top -0.240 ns | as above |
| Row time | 2,048/L + 16 cycles: 1,040 at the built two lanes (528 at four) | 1,040 | bench workload, every sign-off run |
| Latency, signal sample to pixel | at most 13 cycles | 10 | bench, every run |
| Tile outline | at most 370,000 um2 | 360,804 um2 | `tile_s8_record` |
| Top outline | at most 3,745,000 um2 | 3,718,000 um2 (3,857.28 x 963.90 um) | top floorplan |
| Clock insertion in the tile | at most 1.6 ns | 1.263 ns | `make clock-check-tile`, tile third pass |
| Clock insertion from the clock port | at most 5.1 ns | 4.49 ns | `make clock-check-top`, top third layout |
| Skew in the tile | at most 0.5 ns | 0.208 ns | `make clock-check-tile`, tile third pass |
| Skew over all core registers | at most 0.7 ns | 0.896 ns | `make clock-check-top`, top third layout |
| Port skew at port registers | 0.5 ns | met | `top_s8` |
| Hold buffers | under 8% of tile cell area | 19 buffers, 0.12% | `make hold-buffer-check`, tile third pass |
| TopMetal2 spacing (TM2.bR) | 5 um beside a line over 5 um wide | no line over 4.5 um | `make tm2-check`, top third layout |
| Static drop | 1% tile, 2% top | tile and top pass | `tile_s8_record`; `top_s8` |
| Power, workload at 140 MHz | none | tile 27.3 mW (typical) | `tile_s8_record` |
| Channels between tiles | at most 30 um | 29.76 um | `make channel-check`, top third layout |
| Tile model against flat timing | 100 ps at each boundary path | 2,426 of 6,352 over, worst 0.581 ns | `make model-check`, top third layout |
| DRC and LVS | clean | tile clean; top LVS clean, DRC deck not ended | `tile_s8_record`; `top_s8` |
| Cells, tile and top | ceilings 34,000 and 24,000 | 15,122 in the tile | `tile_s8_record` |

Figures from placement and global routing use estimated parasitics. The
SRAM and tile timing at the top rests on their Liberty views; flat timing
and the model comparison expand the tiles. Rows that name an earlier layout
were not run again on the third.

## Building and testing

The test command is `make check`. CI runs it through `.ci/run` on a clean
clone. It runs the model's tests, the reset check and its failing case,
the bench with its coverage and mutants at both levels
through `signoff`, the tile's flow to global placement with its constraint,
supply and floorplan checks, and `signoff run --early` on the placed tile
and on the top's synthesized netlist.

| Command | What it does |
|---|---|
| `make check` | the landing check above, 12.4 minutes on a clean clone of `384bfe9` here |
| `make signoff` | both levels rebuilt to GDS, sign-off of the tile and the top, and every own check (hours) |
| `make cadc_tile-finish`, `make cadc_top-finish` | a level to GDS (stages: synth, floorplan, gp, place, cts, grt, route, finish) |
| `make cadc_tile-abstract` | the tile's LEF and Liberty views for the top, one corner a session |
| `make own-checks` | the own checks of `checks/` on the final layouts |
| `make count` | the first-synthesis cell count at four and two lanes |
| `python3 model/gen_cases.py` | regenerates the bench's cases in `tests/cases/` |

The hand-off views are written by `make views` into `build/views/`: the
tile's GDS, LEF and Liberty at slow, typical and fast, and the top's GDS,
netlist, SPEF at each sign-off corner and SDC for `func` and `shift`, with
`MANIFEST.txt` giving each file's sha256, source and commit.
`make -o cadc_tile-abstract -o cadc_top-eco views` takes the results as they
are, without running the final stages again.

The tools are those installed on the build machine: the `signoff` command,
which is the project's sign-off, OpenROAD-flow-scripts at `$FLOW_HOME` with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, OpenSTA,
KLayout and Python 3.11. The IHP SG13G2 kit is read from `$PDK_ROOT`, and
none of its files are in this repository. `build/` holds every generated
file.

## Layout

| Folder | Content |
|---|---|
| `doc/` | the plan (specification with floorplan and clocking), the interface, the design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | generated bench cases and the bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow by level, on OpenROAD-flow-scripts |
| `checks/` | the own checks that `signoff` does not make |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | the run table, the run records and layout pictures |
