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

Not signed off. The tile is: its layout gives SIGNOFF PASS (sign-off run
`tile_s14` at `d4ed515`, figures recorded in `runs/signoff.csv` by
`tile_s8_record`), and built again from this checkout it came out bit for bit
the same. The top misses setup by 4 ps on one endpoint, its DRC deck has
not been run on its final layout, and its record waits for both. Each open
item stands in `signoff/pending` with its figure.

The top's final layout is the fourth, built by `make cadc_top-eco` at
`d4ed515`: the tile views with derated checks, a buffer beside every tile
input, and the ECO stage (sign-off run `top_s15_t`, own checks `own_s15`,
record "Fourth layout of the top"). The RTL is frozen at `ca25cf6` (plan,
"RTL freeze").

Closed:

- the plan, the interface (every reset alone and together, the first
  access after each reset, every case where requests meet on one bank or
  register), the design review table with four reviews, each row naming
  the run that covers it, and the integration notes (all in `doc/`);
- the reference model with its tests, among them the calibration's
  convergence with column offsets and with an outlier column, and the
  bench's generated cases;
- RTL of both levels at two lanes, the lane count taken from one size
  package by the RTL, both flows and the bench (`FIGURE lanes 2`);
- the self-checking bench, 12 runs, on the RTL and on the final netlists
  (latency 10 cycles on every pixel, row time 1,040 cycles): coverage
  99.7% of lines and 99.4% of branches at the top (100% and 99.2% at the
  tile), mutants 28 of 30 and 19 of 20 at the top, 27 of 30 and 18 of 20 at
  the tile, both levels' mutants in the landing check;
- the tile: SIGNOFF PASS with setup +0.142 ns and hold +0.081 ns, its views
  at slow, typical and fast written one corner a session with the tile's
  derates in their setup and hold values;
- on the top's final layout: hold, the slew, capacitance and fanout limits,
  placement, routing, antennas, LVS, the clock trees' slew and port skew;
  flat timing, the tile model against flat timing (every boundary path
  within 74 ps), the top's clock check (skew 0.325 ns), the scan flush
  through all 8 chains, the channels;
- on the tile's layout and the top's third layout: the tile's clock tree,
  the hold buffers, the TopMetal2 spacing, static drop and power, each own
  check seen to fail on a bad input;
- the hand-off views from one target, `make views`, with a manifest.

Open:

- the top's setup at slow: -0.004 ns on one die-crossing access path
  (`u_ring_core.acc_pending_wdata[8]` into bank 9's feeder);
- the top's DRC on its final layout, not run: the deck takes two hours.
  On the third layout after its ECO (`top_s14`) it ran its 862 rules to
  the end in 7,211 s with no marker;
- the top's sign-off record and a `make signoff` run from a clean checkout
  of one commit, neither run yet;
- the release.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with 5% OCV | 7.142 ns, slack at least 0 | tile +0.142 ns; top -0.004 ns (1 endpoint) | `tile_s14`; `top_s15_t` |
| Hold, slow and fast, both modes | at least 0 | tile +0.081 ns; top +0.023 ns | as above |
| Row time | 2,048/L + 16 cycles: 1,040 at the built two lanes (528 at four) | 1,040 | bench workload, every sign-off run |
| Latency, signal sample to pixel | at most 13 cycles | 10, on the RTL and the final netlists | bench and gate-level runs, `tile_s14`, `top_s14` |
| Tile outline | at most 370,000 um2 | 360,804 um2 | `tile_s14` |
| Top outline | at most 3,745,000 um2 | 3,688,871 um2 (3,857.28 x 956.34 um) | `top_s15_t` |
| Clock insertion in the tile | at most 1.6 ns | 1.263 ns | `make clock-check-tile` (`own_s14`) |
| Clock insertion from the clock port | at most 5.1 ns | 4.275 ns | `make clock-check-top` (`own_s15`) |
| Skew in the tile | at most 0.5 ns | 0.208 ns | `make clock-check-tile` (`own_s14`) |
| Skew over all core registers | at most 0.7 ns | 0.325 ns | `make clock-check-top` (`own_s15`) |
| Port skew at port registers | 0.5 ns | met | `top_s15_t` |
| Flat timing across the hierarchy | slack at least 0 | setup +0.070 ns, hold +0.009 ns | `make flat-timing` (`own_s15`) |
| Tile model against flat timing | 100 ps at each boundary path | worst 0.074 ns of 6,352 checks | `make model-check` (`own_s15`) |
| Hold buffers | under 8% of tile cell area | 19 buffers, 0.12% | `make hold-buffer-check` (`own_s14`) |
| TopMetal2 spacing (TM2.bR) | 5 um beside a line over 5 um wide | no line over 4.5 um | `make tm2-check` (`own_s15`) |
| Static drop, worst rail | 1% tile, 2% top | tile 0.125%; top 0.106% | `tile_s14`; `top_s14_p` |
| Power, workload at 140 MHz | none | tile 27.3 mW; top 175.8 mW with its tiles (typical) | `tile_s14`; `top_s14_p` |
| Channels between tiles | at most 30 um | 29.76 um | `make channel-check` (`own_s15`) |
| DRC and LVS | clean | tile clean; top LVS clean, DRC clean on the third layout after its ECO and not run on the fourth | `tile_s14`; `top_s15_t`, `top_s14` |
| Cells, tile and top | ceilings 34,000 and 24,000 | 15,122 in the tile | `tile_s14` |

Figures from placement and global routing use estimated parasitics. The
SRAM and tile timing at the top rests on their Liberty views; flat timing
and the model comparison expand the tiles. `own_s14` and `own_s15` are runs
of the own checks on the top's third layout after its ECO (`4db5d7f`) and
on its fourth (`d4ed515`), with their flat checks in `build/flat_s14` and
`build/flat_s15`. Rows that name `top_s14` or `own_s14` were not run again
on the fourth layout.

## Building and testing

The test command is `make check`. CI runs it through `.ci/run` on a clean
clone. It runs the model's tests, the reset check and its failing case,
the bench with its coverage and mutants at both levels
through `signoff`, the tile's flow to global placement with its constraint,
supply and floorplan checks, and `signoff run --early` on the placed tile
and on the top's synthesized netlist.

| Command | What it does |
|---|---|
| `make check` | the landing check above, 11.4 minutes on a clean clone of `de9e1bc` here |
| `make signoff` | both levels rebuilt to GDS with the top's ECO stage, sign-off of the tile and the top, every own check and the hand-off views (hours, the top's DRC deck alone over two) |
| `make cadc_top-eco` | the top to GDS and its ECO stage on the routed layout, 50 minutes from synthesis on 8 threads |
| `make cadc_tile-finish`, `make cadc_top-finish` | a level to GDS (stages: synth, floorplan, gp, place, cts, grt, route, finish) |
| `make cadc_tile-abstract` | the tile's LEF and Liberty views for the top, one corner a session |
| `make views` | the hand-off views of both levels from their final layouts, with a manifest |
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
