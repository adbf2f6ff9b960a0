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
full scan. It comes in two forms from the same RTL: release 1.0 with two
lanes a tile (a row in 1,040 cycles), and the four-lane form, a faster
speed grade with its own outline and sign-off names (`cadc_tile_l4`,
`cadc_top_l4`), which reaches the planned row of 528 cycles.

![Routed top level: four tiles along the south edge, two SRAM rows above](runs/cadc_top_routed.png)

## Status

Release 1.0 (two lanes) is signed off. The four-lane form is not: its
layouts are built, its tile passes every sign-off check that the locked
testbench lets run, and its top's third layout meets timing at sign-off,
but the top's clock check still misses on one SRAM pin, several of the
top's checks were not run on its last layout, and the testbench's `access`
run fails at four lanes on a stimulus check of its own (below, "Four-lane
form").

### Release 1.0

Signed off. One `make signoff` on a clean clone of `c4b5130`, the closing
run, gave SIGNOFF PASS at `cadc_tile` and `cadc_top`, passed every own
check and built the hand-off views in 3 h 45 min (13,504 s, of which the
top's DRC deck took 8,717 s). A second `make signoff` on another clean
clone of `c4b5130` gave the same figures, databases and views, and passed
the lock check as well (record "Closing runs of release 1.0"). Both levels
also give SIGNOFF PASS under `signoff run --release` (`top_s19_rel` at
`c4b5130`, and `tile_s19_rel` at `c237e4f`, which changes only documents
after it).
`signoff/pending` is empty. The databases of both levels from the closing
run are byte for byte those of the release runs and of `own_s19`, and their
GDS files hold the same layouts by KLayout's layout comparison (the files'
sha256 differ), so the figures below hold for all of them.

The top's final layout is the fifth, built by `make cadc_top-eco` at
`c4b5130`: the tile views with derated checks, a buffer beside every tile
input, synchronizer stages placed side by side, and the ECO stage, which
sizes gates for setup and buffers the drivers of routed nets over the slew
or capacitance limit (records "Fourth layout of the top" and "Fifth layout
of the top"). The RTL is frozen at `ca25cf6` (plan, "RTL freeze").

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
- on the top's fifth layout: timing in both modes at every corner (setup
  +0.076 ns, hold +0.067 ns), the electrical limits, placement, routing,
  antennas, DRC, LVS, power and static drop, the clock trees and port skew,
  the bench on its netlist; and every own check: the floorplan, flat timing,
  the tile model against flat timing (every boundary path within 76 ps), the
  clock check (skew 0.595 ns), the scan flush through every chain, the
  reset check, channels, hold buffers and TopMetal2 spacing;
- the hand-off views from one target, `make views`, with a manifest.

Open, and listed under "Release 1.0": the kit's density rules.

### Four-lane form

`make FORM=l4 ...` builds and checks the four-lane form, the release's RTL
(frozen at `ca25cf6`) with its own size package (`LANES = 4`). Its RTL
freeze is declared in the plan with its outline: a tile die of 990.72 by
498.96 um and a top die of 4,218.24 by 1,054.62 um, 4.00 to 1. The
release's synthesized netlists stay byte for byte those of release 1.0
(`make release-netlist-check`, in the landing check), and the flow changes
for the four-lane top left the release's ECO database byte for byte as it
was (rerun after each change).

Closed:

- the first synthesis count (21,091 cells a tile, 12,414 in the top) and
  the outline derived from it (plan, "Four-lane form");
- the interface and the plan at four lanes (bus rate, back-to-back valid
  cycles, latency 9 cycles, the credit loop's one cycle of slack, the 16
  blanking cycles with a ring access, the pixel stream at its full rate),
  and review rows L1 to L3;
- the bench at four lanes on the RTL: 11 of 12 runs pass, row time 528
  cycles, latency 9, `FIGURE lanes 4`; rows at minimum blanking start in
  both slot phases with every pixel right in `config`, `core_reset` and
  `rows` (`make slot-phase-check`);
- the tile (`tile_l4_s1`, figures recorded by `tile_l4_rec`): setup
  +0.225 ns, hold +0.063 ns, 35.3 mW, DRC and LVS clean, every sign-off
  check passing apart from those that the `access` run holds open; own
  checks: floorplan, scan flush, clock insertion 1.274 ns and skew
  0.228 ns, 39 hold buffers (0.17%); early Liberty views for min analysis
  beside its views, for `pix_valid`, the OR of four lane registers;
- the reset check at four lanes;
- the top's third layout (each SRAM clock pin behind a buffer of its own,
  set against its tile's clock pin; record "Four-lane top: SRAM clock pins
  and the early tile views"), built at `bd9ab1c`: sign-off timing, clocks, electrical limits, placement,
  routing and antennas pass (`top_l4_s4`, setup +0.138 ns, hold
  +0.023 ns); own checks: floorplan, scan flush of 8 chains, channels,
  TopMetal2 (`build/checks_l4`), and flat timing (+0.316 ns setup,
  +0.023 ns hold, `build/flat_l4_s4`);
- the tile model against flat timing, on the second layout with the early
  views: 1,877 pins within 0.077 ns (`pix_valid` within 0.011 ns).

Open:

- the bench's `access` run fails at four lanes on the locked testbench's
  own stimulus check ("frame at a set edge asked for too late", 16
  errors, every transfer right), because its overlap steps send four
  frames into a row that is 512 cycles shorter than at two lanes. Coverage
  and mutants need every run to pass, so neither can run at four lanes,
  and the gate-level runs fail on the same run. All are listed in
  `signoff/pending`;
- the top's clock check on the third layout: the SRAM clock pins arrive
  -0.055 to +0.182 ns from their tile's clock pin, and only bank 1 is over
  the plan's 0.15 ns (0.182 ns); on the second layout they were up to
  0.413 ns early. Insertion 4.472 ns and skew 0.481 ns pass;
- the model check on the third layout was still running at landing
  (`build/flat_l4_s4`);
- on the third layout, sign-off's DRC, LVS, grid, power, static drop and
  the bench on its netlist were not run before landing; on the second
  layout all but DRC passed, and seven of DRC's nine parts ended with no
  marker;
- `make signoff-l4` on a clean clone, `signoff run --release` at both
  four-lane levels, and release 1.1.

## Targets and results

### Release 1.0

Every figure below comes from the closing run (`make signoff` on a clean
clone of `c4b5130`): the sign-off runs of both levels, and the own checks
of `checks/` on the same layouts.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock, setup at slow with 5% OCV | 7.142 ns, slack at least 0 | tile +0.142 ns; top +0.076 ns | sign-off `slack` |
| Hold, slow and fast, both modes | at least 0 | tile +0.081 ns; top +0.067 ns | sign-off `slack` |
| Row time | 2,048/L + 16 cycles: 1,040 at the built two lanes (528 at four) | 1,040 | bench workload |
| Latency, signal sample to pixel | at most 13 cycles | 10, on the RTL and the final netlists | bench and gate-level runs |
| Tile outline | at most 370,000 um2 | 360,804 um2 | sign-off `goals` |
| Top outline | at most 3,745,000 um2 | 3,688,871 um2 (3,857.28 x 956.34 um) | sign-off `goals` |
| Clock insertion in the tile | at most 1.6 ns | 1.263 ns | `make clock-check-tile` |
| Clock insertion from the clock port | at most 5.1 ns | 4.474 ns | `make clock-check-top` |
| Skew in the tile | at most 0.5 ns | 0.208 ns | `make clock-check-tile` |
| Skew over all core registers | at most 0.7 ns | 0.595 ns | `make clock-check-top` |
| Port skew at port registers | 0.5 ns | met | sign-off `clocks` |
| Flat timing across the hierarchy | slack at least 0 | setup +0.106 ns, hold +0.039 ns | `make flat-timing` |
| Tile model against flat timing | 100 ps at each boundary path | worst 0.076 ns of 6,352 checks; 0.088 ns of 13,828 with the port paths and the typical view (`flat_s20`) | `make model-check` |
| Hold buffers | under 8% of tile cell area | 19 buffers, 0.12% | `make hold-buffer-check` |
| TopMetal2 spacing (TM2.bR) | 5 um beside a line over 5 um wide | no line over 4.5 um | `make tm2-check` |
| Static drop, worst rail | 1% tile, 2% top | tile 0.125%; top 0.105% | sign-off `ir` |
| Power, workload at 140 MHz | none | tile 27.3 mW; top 173.8 mW with its tiles (typical) | sign-off `power` |
| Channels between tiles | at most 30 um | 29.76 um | `make channel-check` |
| Scan | every chain flushes | 5 chains in the tile, 8 in the top | `make scan-check-tile`, `scan-check-top` |
| DRC and LVS | clean | clean at both levels | sign-off `drc`, `lvs` |
| Cells, tile and top | 34,000 and 24,000 planned, at most 51,000 and 36,000 | 14,085 and 12,453, buffers and ties aside (15,122 and 13,475 synthesized) | sign-off `size` |

Figures from placement and global routing use estimated parasitics. The
SRAM and tile timing at the top rests on their Liberty views; flat timing
and the model comparison expand the tiles. The release runs and `own_s19`
gave the same figures on the same databases. The closing run's clone lay
outside the project's folder, so its sign-off runs had no lock to compare
and gave `lock` as not applicable. The release runs and the second closing
run compared it and passed.

### Four-lane form

From this checkout's runs: the tile's first layout (built at `92127e0`,
sign-off `tile_l4_s1`, figures recorded by `tile_l4_rec`), the top's
second layout (built at `00c6b31`, sign-off `top_l4_s2`, figures recorded
by `top_l4_rec`, own checks in `build/flat_l4`) and, where the row says
so, the top's third layout (built at `bd9ab1c`, sign-off `top_l4_s4` of timing, clocks, electrical limits,
placement, routing and antennas, clock check and flat timing in `build/flat_l4_s4`).
There has been no clean-clone run of `make signoff-l4` yet.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock, setup at slow with 5% OCV | 7.142 ns, slack at least 0 | tile +0.225 ns; top +0.095 ns, third layout +0.138 ns | sign-off `slack` |
| Hold, slow and fast, both modes | at least 0 | tile +0.063 ns; top +0.045 ns, third layout +0.023 ns | sign-off `slack` |
| Row time | 2,048/L + 16 cycles: 528 at four lanes | 528 | bench workload |
| Latency, signal sample to pixel | at most 13 cycles | 9 on the RTL; the netlist runs pass but for `access` | bench and gate-level runs |
| Outline | about four to one, limit to join at the form's freeze | tile 990.72 x 498.96 um; top 4,218.24 x 1,054.62 um, 4.00 to 1 | floorplan check |
| Clock insertion in the tile, skew in the tile | 1.6 ns, 0.5 ns | 1.274 ns, 0.228 ns | `make FORM=l4 clock-check-tile` |
| Insertion from the clock port, skew over all core registers | 5.1 ns, 0.7 ns | third layout 4.472 ns, 0.481 ns | `make FORM=l4 clock-check-top` |
| SRAM clock pins against their tile's pin | within 0.15 ns | third layout -0.055 to +0.182 ns, missed on bank 1 (second layout 0.097 to 0.413 ns early) | `make FORM=l4 clock-check-top` |
| Flat timing across the hierarchy | slack at least 0 | third layout: setup +0.316 ns, hold +0.023 ns (second layout +0.202 ns, +0.005 ns) | `make FORM=l4 flat-timing` |
| Tile model against flat timing | 100 ps | second layout with the early views: 1,877 pins within 0.077 ns; third layout not finished at landing | `make FORM=l4 model-check` |
| Hold buffers | under 8% of tile cell area | 39 buffers, 0.17% | `make FORM=l4 hold-buffer-check` |
| Static drop, worst rail | 1% tile, 2% top | tile 0.121%; top 0.20% | sign-off `ir` |
| Power, workload at 140 MHz | none | tile 35.3 mW; top 235.4 mW with its tiles (typical) | sign-off `power` |
| Channels between tiles | at most 30 um | 29.76 um | `make FORM=l4 channel-check` |
| Scan | every chain flushes | 5 chains in the tile, 8 in the top | `make FORM=l4 scan-check-tile`, `scan-check-top` |
| DRC and LVS | clean | tile clean; top second layout LVS clean, DRC not finished; third layout not run | sign-off `drc`, `lvs` |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | not run: the locked bench's `access` run fails at four lanes | sign-off `coverage`, `mutants` |

## Release 1.0

Release 1.0 is commit `c4b5130`: the RTL frozen at `ca25cf6`, the tile's
layout of `d4ed515` and the top's fifth layout. The commits after it change
documents and the own checks (the model check's port paths, resets and
typical view, the SPEF comparison, the floorplan check's outline aspect,
the hold buffer check's bad case) and add the four-lane form beside the
release. For the release they change neither the design, its constraints
nor its flow: at the commit that this README describes, every stage stamp
of both release levels (a hash of the stage's resolved settings and input
files) still matches the databases built at `c4b5130`, and the synthesized
netlists are byte for byte those of release 1.0
(`make release-netlist-check`).

- Closing run: `make signoff` on a clean clone of `c4b5130`, SIGNOFF PASS at
  both levels, every own check passing, 13,504 s on this machine.
- Second closing run: `make signoff` on another clean clone of `c4b5130`,
  13,007 s. `runs/compare_runs.py` found every sign-off figure and verdict,
  every database and netlist, the Liberty, LEF, SDC and netlist views and
  the own checks' verdicts the same, the GDS views the same layouts and the
  SPEF views the same apart from their date line. `lock`, not applicable in
  the first run, passed in the second.
- Release runs: `signoff run --release`, SIGNOFF PASS at both levels
  (`top_s19_rel`, `tile_s19_rel`).
- Views: `make views` in the closing run wrote the tile's GDS, LEF,
  Liberty at slow, typical and fast and SDC for `func` and `shift`, and the
  top's GDS, netlist, SPEF at
  slow, typical and fast and SDC for `func` and `shift`, with
  `MANIFEST.txt` (commit `c4b5130`). The integration notes say what was
  checked on each view and what was not.
- After the release, the top's SPEF views of both closing runs were
  compared with the parasitics of their top sign-off (`make spef-compare`):
  identical at typical, within rounding (9.2e-6) at slow and fast.
  `make signoff` has not been run as a whole since the own checks changed;
  the changed and new targets were each run alone on the release's
  databases and views, and flat timing and the top's clock check, whose
  session script changed with the model check, gave the closing run's
  figures again (`flat_rel_s21`: +0.106 and +0.039 ns, insertion 4.474 ns,
  skew 0.595 ns).

Open items:

- The release DRC of both levels leaves out the kit's extra rules, as
  `signoff` does for every release of over 10,000 cells. The closing run
  ran them at both levels and found nothing.
- The closing run's model check cut every port path and left 332 tile pins
  uncompared, `col_data` among them. After the release the check was
  changed to restate every port bound in both views and to compare the
  typical view too. On the same databases (`flat_modelports`) it compares
  1,877 pins in 14,968 checks within 0.088 ns, the tiles' resets in func
  (within 62 ps) among them. It leaves out the reset pins in shift, where
  the views hold only the func arcs and miss up to 3.2 ns of the tile's
  reset tree (flat slack still over 48 ns), and removal at the reset pins,
  for which the views have no value (integration notes, "Tile model against
  flat timing").
- The four-lane form is built beside the release as a form of its own
  (above).
- Neither level was checked against the kit's density rules (sign-off
  notes "density was not checked"), and neither GDS has metal fill. Fill
  and its density check are left to the chip's assembly.

## Building and testing

The test command is `make check`. CI runs it through `.ci/run` on a clean
clone. It runs the model's tests and the comparison of the release's
synthesized netlists with those of release 1.0, then both forms side by
side: for each, the reset check and its failing case, the bench with its
coverage and mutants at both levels through `signoff`, the tile's flow to
global placement with its constraint, supply and floorplan checks, and
`signoff run --early` on the placed tile and on the top's synthesized
netlist. The four-lane form adds the slot-phase check of its bench runs.

| Command | What it does |
|---|---|
| `make check` | the landing check above, 16.4 minutes on a clean clone of `0801187` here, with the flat checks running beside it |
| `make signoff` | both levels rebuilt to GDS with the top's ECO stage, sign-off of the tile and the top, every own check, the hand-off views and their SPEF against sign-off's (3 h 45 min and 3 h 37 min on two clean clones of `c4b5130`, before the SPEF comparison joined it); `SIGNOFF_FLAGS=--release` makes both sign-off runs release runs |
| `make cadc_top-eco` | the top to GDS and its ECO stage on the routed layout, 55 minutes from synthesis on 8 threads in the closing run, beside the tile's sign-off |
| `make cadc_tile-finish`, `make cadc_top-finish` | a level to GDS (stages: synth, floorplan, gp, place, cts, grt, route, finish) |
| `make cadc_tile-abstract` | the tile's LEF and Liberty views for the top, one corner a session |
| `make views` | the hand-off views of both levels from their final layouts, with a manifest |
| `make own-checks` | the own checks of `checks/` on the final layouts |
| `make count` | the first-synthesis cell count at four and two lanes |
| `make FORM=l4 TARGET` | any target above for the four-lane form, with its own build variants, sign-off names and output folders |
| `make signoff-l4` | `make signoff` for the four-lane form (not yet run as a whole) |
| `make release-netlist-check` | both levels' synthesized netlists at two lanes against the digests of release 1.0 |
| `make slot-phase-check` | the four-lane bench with a monitor: rows at minimum blanking in each slot phase |
| `python3 model/gen_cases.py` | regenerates the bench's cases in `tests/cases/` |

The hand-off views are written by `make views` into `build/views/`: the
tile's GDS, LEF, Liberty at slow, typical and fast and SDC for `func` and
`shift`, and the top's GDS,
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
