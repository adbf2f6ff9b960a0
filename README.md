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

![Placed top level: four tiles along the south edge, two SRAM rows above](runs/cadc_top_placed.png)

## Status

Not signed off. The design is the trial netlist at full size: both levels
are placed, the tile has been taken to GDS and through a first full
`signoff run`, and the top has reached global routing. The figures below
come from commits `144a4fb` to `b5a7964` and the runs named in each row; the run table
and its records are in `runs/`. What is open is listed, with its figure, in
`signoff/pending` and below.

Closed:

- the plan, which is the specification with its floorplan and clocking,
  the interface, and the design review table with the second review's
  cases (all in `doc/`);
- reference model with its tests and the bench's generated cases;
- RTL of both levels, built with two lanes a tile as the first synthesis
  decided;
- self-checking bench, 11 runs in 12 s, mutants 27 of 30 and 16 of 20 at the
  top, lines 98.7% and branches 96.8%;
- placement of both levels within 5% of the period; the tile routed with no
  violation, DRC and LVS clean, gate simulation, power and drop passing;
- the landing check `make check` with the floorplan and scan check, and the
  own checks for reset X, the scan flush, channels, the tile's clock tree,
  hold-buffer area and TopMetal2 spacing (`checks/`).

Open:

- the row time: 1,040 cycles against 528, because the count rule chose two
  lanes (this goal stays missed in the two-lane design);
- the tile's sign-off: 9 ps of setup behind `col_valid`, the ring output's
  hold in shift (the ring tree is not yet built to the core tree's arrival),
  unbuffered scan ports, 25 of 30 mutants of the tile's own draw;
- the top: detailed routing, GDS and sign-off (hold repair at global route
  stopped at -2.27 ns in the ring domain);
- the own checks of flat timing and of the tile model against flat timing,
  and a miss of the own clock check: the tile's ring registers arrive
  0.98 ns ahead of the core's mean;
- three findings of the third design review: columns with reset offsets
  near the calibration clamp converge slowly, one far column disturbs its
  neighbours through the lane reference, and the hop budgets leave no room
  for tile-to-tile clock offset;
- RTL freeze, which is not declared.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with 5% OCV | 7.142 ns, slack at least 0 | tile -0.009 ns; top +0.07 ns placed (estimate) | tile sign-off run 2; top placement |
| Hold, slow and fast | at least 0 | tile +0.044 ns in func, -0.339 ns in shift | tile sign-off run 2 |
| Placed setup in the trial | -0.357 ns or better | tile +0.25 ns, top +0.07 ns | tile and top placement at two lanes |
| Row time | at most 528 cycles | 1,040 (two lanes) | bench workload, CI run of `144a4fb` |
| Latency, signal sample to pixel | at most 13 cycles | 10 | bench, every run |
| Tile utilization at start | 62% | 61.8% | tile floorplan |
| Clock insertion in the tile | at most 1.6 ns | 1.26 ns | `make clock-check-tile` on the tile's final layout |
| Skew in the tile | at most 0.5 ns | 0.22 ns among `clk` registers | `make clock-check-tile` |
| Hold buffers | under 8% of tile cell area | 0.02% (4 buffers) | `make hold-buffer-check` |
| TopMetal2 spacing (TM2.bR) | 5 um where a line is over 5 um wide | no line over 4.5 um | `make tm2-check` on the top's clock-tree layout |
| Static drop in the tile | 1% | 0.11% | tile sign-off run 2 |
| Tile power, workload at 140 MHz | none | 28.1 mW (typical) | tile sign-off run 2 |
| Channels between tiles | at most 30 um | 29.76 um | `make channel-check` on the top placed again at 13:38 |
| Cells, tile and top | ceilings 34,000 and 24,000 | 14,780 and 12,159 synthesized | tile sign-off run 2; first synthesis |

Figures from placement use ideal clocks and placement parasitics and are
estimates. The SRAM and tile timing at the top rests on their Liberty views.

## Building and testing

The test command is `make check`. CI runs it through `.ci/run` on a clean
clone. It runs the model's tests, the reset check and its failing case,
the bench and its mutants through `signoff` at both levels, the tile's flow
to global placement with its constraint, supply and floorplan checks, and
`signoff run --early` on the placed tile and on the top's synthesized
netlist. `make signoff`, which would rebuild both levels to GDS and run
every check, is not written yet.

| Command | What it does |
|---|---|
| `make check` | the landing check above, 7.8 minutes on a clean clone of `144a4fb` here |
| `make count` | the first-synthesis cell count at four and two lanes |
| `make cadc_tile-place`, `make cadc_top-place` | a level to placement (stages: synth, floorplan, gp, place, cts, grt, route, finish) |
| `make cadc_tile-abstract` | the tile's LEF and Liberty views for the top |
| `make checks`, `make layout-checks` | the own checks: reset X, scan flush, channels, tile clock tree, hold buffers, TopMetal2 spacing |
| `python3 model/gen_cases.py` | regenerates the bench's cases in `tests/cases/` |

The tools are those installed on the build machine: the `signoff` command,
which is the project's sign-off, OpenROAD-flow-scripts at `$FLOW_HOME` with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout
and Python 3.11. The IHP SG13G2 kit is read from `$PDK_ROOT`, and none of
its files are in this repository. `build/` holds every generated file.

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
