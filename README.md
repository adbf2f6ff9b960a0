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

Not signed off. Both levels are routed to GDS and have been through a full
`signoff run`, and the RTL is frozen (plan, "RTL freeze"). The tile passes
every check of its sign-off but its own mutant draw (25 of 30 against a bar
of 26), and its figures are recorded in `runs/signoff.csv`. The top's misses
are listed below and in `signoff/pending`, each with its figure. The tile's
figures come from its layout built at commit `f492ab0`, the top's from its
second layout built at `ab03a5c`, each with the run named in the table; the
run table and its records are in `runs/`.

Closed:

- the plan, which is the specification with its floorplan and clocking,
  the interface, the design review table and the integration notes (all in
  `doc/`);
- reference model with its tests and the bench's generated cases;
- RTL of both levels, built with two lanes a tile as the first synthesis
  decided, frozen at `bb78d2b`;
- self-checking bench, 11 runs, mutants 27 of 30 and 16 of 20 at the top,
  lines 98.7% and branches 96.8% at the top (97.8% and 92.2% at the tile),
  with coverage in the landing check;
- the tile: routed with no violation, DRC and LVS clean, timing met in both
  modes at every corner, power 28.1 mW, drop 0.11%; its LEF and Liberty at
  slow, typical and fast, one corner a session;
- the top: clock trees by strip balanced to one arrival, SRAM interface
  registers placed under their pins, routed with no violation, GDS, LVS
  clean;
- the own checks (reset X, scan flush, floorplan, channels, clock trees of
  both levels, hold buffers, TopMetal2 spacing, flat timing, the tile model
  against flat timing), each seen to fail on a bad input, and `make signoff`.

Open:

- the top's setup at slow: -1.082 ns on 34 endpoints, all into the ring
  core's read-data register through the 16-to-1 bank read-data select,
  which crosses the die on weak gates (global routing showed it met, and
  no repair runs after detailed routing);
- the top's hold: -0.102 ns on the column-bus inputs in func and
  -0.463 ns on six paths into the ring's synchronizers in shift;
- the top's electrical limits: 25 pins over the slew limit (antenna diodes
  on die-crossing nets) and 7 over the capacitance limit;
- the top's port skew: two row-bus registers 0.76 ns after the mean,
  against 0.5 ns;
- the top's DRC: the second layout's deck had not ended when this landed,
  and one of its parts that did found a Metal2 minimum-area shape at the
  edge of a tile pin; the first layout's deck ran to its end with no
  violation;
- the top's clock skew over all core registers: 1.13 ns against 0.7 ns,
  because the tiles' latency behind the slow edge at their pins is about
  0.26 ns more than their view gives, and the groups were balanced before
  routing; for the same reason the tile's Liberty view misses flat timing by
  up to 0.29 ns (2,804 of 6,352 pin checks over 100 ps), and flat timing
  itself misses (setup -0.497 ns, hold -0.524 ns);
- the ECO stage: its script repairs a copy of the routed tile, but the
  router then stops on wires of the routed database that it cannot read, so
  no ECO has been applied;
- the tile's own mutant draw: 25 of 30 against a bar of 26; the five
  survivors change no output under any input the interface allows;
- the top's sign-off record, which waits for its final layout, and the
  three findings of the third design review (T1, T2, T6).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with 5% OCV | 7.142 ns, slack at least 0 | tile +0.151 ns; top -1.082 ns | tile sign-off run 3; top sign-off run 2 |
| Hold, slow and fast, both modes | at least 0 | tile +0.027 ns; top -0.102 ns in func, -0.463 ns in shift | as above |
| Row time | 2,048/L + 16 cycles: 1,040 at the built two lanes (528 at four) | 1,040 | bench workload, every sign-off run |
| Latency, signal sample to pixel | at most 13 cycles | 10 | bench, every run |
| Tile utilization at start | 62% | 61.8% | tile floorplan |
| Clock insertion in the tile | at most 1.6 ns | 1.27 ns | `make clock-check-tile`, tile second pass |
| Clock insertion from the clock port | at most 5.1 ns | 4.31 ns | `make clock-check-top`, top second pass |
| Skew in the tile | at most 0.5 ns | 0.23 ns | `make clock-check-tile` |
| Skew over all core registers | at most 0.7 ns | 1.13 ns | `make clock-check-top` |
| Hold buffers | under 8% of tile cell area | none | `make hold-buffer-check` |
| TopMetal2 spacing (TM2.bR) | 5 um beside a line over 5 um wide | no line over 4.5 um | `make tm2-check`, top second pass |
| Static drop | 1% tile, 2% top | tile 0.11%, top 0.12% | tile sign-off run 3; top second pass |
| Power, workload at 140 MHz | none | tile 28.1 mW, block 175.8 mW (typical) | as above |
| Channels between tiles | at most 30 um | 29.76 um | `make channel-check`, top second pass |
| Tile model against flat timing | 100 ps at each boundary path | up to 0.291 ns | `make model-check`, top second pass |
| DRC and LVS | clean | tile clean; top LVS clean, DRC clean on the first layout, one M2.d shape found so far on the second | tile sign-off run 3; top sign-off run 2 |
| Cells, tile and top | ceilings 34,000 and 24,000 | 14,780 and 12,149 synthesized | sign-off size; `make count` |

Figures from placement and global routing use estimated parasitics. The
SRAM and tile timing at the top rests on their Liberty views; flat timing
and the model comparison expand the tiles.

## Building and testing

The test command is `make check`. CI runs it through `.ci/run` on a clean
clone. It runs the model's tests, the reset check and its failing case,
the bench with its coverage at both levels and its mutants at the top
through `signoff`, the tile's flow to global placement with its constraint,
supply and floorplan checks, and `signoff run --early` on the placed tile
and on the top's synthesized netlist.

| Command | What it does |
|---|---|
| `make check` | the landing check above, 8.5 minutes on a clean clone of `ad3ab9c` here |
| `make signoff` | both levels rebuilt to GDS, sign-off of the tile and the top, and every own check (hours) |
| `make cadc_tile-finish`, `make cadc_top-finish` | a level to GDS (stages: synth, floorplan, gp, place, cts, grt, route, finish) |
| `make cadc_tile-abstract` | the tile's LEF and Liberty views for the top, one corner a session |
| `make own-checks` | the own checks of `checks/` on the final layouts |
| `make count` | the first-synthesis cell count at four and two lanes |
| `python3 model/gen_cases.py` | regenerates the bench's cases in `tests/cases/` |

The hand-off views are written under `build/`: the tile's `6_final.gds`,
`cadc_tile.lef` and `cadc_tile_{slow,typ,fast}.lib`, and the top's
`6_final.gds`, `6_final.v`, `6_final.spef` and `6_final.sdc`.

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
