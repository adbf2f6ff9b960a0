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
full scan. It comes in two forms from the same RTL: release 1.0.1 with two
lanes a tile (a row in 1,040 cycles), and the four-lane form, a faster
speed grade with its own outline and sign-off names (`cadc_tile_l4`,
`cadc_top_l4`), which reaches the planned row of 528 cycles.

![Routed top level: four tiles along the south edge, two SRAM rows above](runs/cadc_top_routed.png)

## Status

Release 1.0.1 (two lanes) replaces release 1.0. Its top's ring controller
sends the core the set last transferred when the core asks for one after a
core reset, and never values written without a `COMMIT` (run record
"Release 1.0.1: the set sent again after a core reset"). The tile is
release 1.0's, and its synthesized netlist is byte for byte the same. The
top was laid out again from synthesis, and its clock tree now gives every
SRAM clock pin a buffer of its own. Release 1.0.1 is signed off: one
`make signoff` on a clean clone gave SIGNOFF PASS at both levels, and every
own check passed. The four-lane form is not signed off (below, "Four-lane
form").

### Release 1.0.1

One `make signoff` on a clean clone of `b192e50`, the closing run, gave
SIGNOFF PASS at `cadc_tile` and `cadc_top` with the lock passing, built the
hand-off views and passed every own check, in 7,974 s (the top's DRC deck
took 4,692 s of it; record "Release 1.0.1: the set sent again after a core
reset"). Both levels also give SIGNOFF PASS under `signoff run --release`
on the same databases (`tile_rel101c_rel`, `top_rel101c_rel`).
`signoff/pending` lists the four-lane form's open items.

The top's layout was built by `make cadc_top-eco` in the closing run. Its
flow is release 1.0's with these changes, which the new layout needed:

- the tree, global routing and the ECO estimate wire capacitance from
  values fitted to the top's own extraction (`flow/cadc_top/wire_rc.tcl`;
  the platform's Metal5 value is less than half of what the top's long
  runs over the SRAMs see);
- the ECO ends with a sizing pass for drivers that its own routes leave
  over a limit (`flow/cadc_top/eco_size.tcl`);
- every SRAM clock pin has a buffer of its own, levelled with delay in hand
  and set against its own tile's clock pin by the ECO, and a buffer beside
  the clock mux drives the net to the group roots (`flow/cadc_top/README.md`,
  "Clock tree"). The ECO repairs to 0.05 ns.

The RTL is frozen at `14e8427` (plan, "RTL freeze").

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
  (latency 10 cycles on every pixel, row time 1,040 cycles), with the step
  of the `core_reset` run that found the fault: coverage 99.7% of lines and
  99.4% of branches at the top (100% and 99.2% at the tile), mutants 28 of
  30 and 19 of 20 at the top, 27 of 30 and 18 of 20 at the tile, both
  levels' mutants in the landing check;
- the tile, release 1.0's: SIGNOFF PASS with setup +0.142 ns and hold
  +0.081 ns, the same figures as in release 1.0, its views
  at slow, typical and fast written one corner a session with the tile's
  derates in their setup and hold values;
- on the top's layout: timing in both modes at every corner (setup
  +0.140 ns, hold +0.063 ns), the electrical limits, placement, routing,
  antennas, DRC with the kit's extra rules, LVS, power and static drop, the
  clock trees and port skew, the bench on its netlist; and the own checks:
  the floorplan, flat timing (+0.148 and +0.067 ns), the tile model against
  flat timing (1,877 pins in 14,968 checks within 0.088 ns), the scan flush
  through every chain, the reset check, channels, hold buffers and
  TopMetal2 spacing, and the clock check: insertion 4.522 ns, skew
  0.596 ns, the tile pins, and the SRAM clock pins within 0.068 ns of
  their tile's pin;
- the hand-off views from one target, `make views`, with a manifest.

Open:

- the kit's density rules (below, "Release 1.0.1").

### Four-lane form

`make FORM=l4 ...` builds and checks the four-lane form, the release's RTL
(frozen at `14e8427`) with its own size package (`LANES = 4`). Its RTL
freeze is declared in the plan with its outline: a tile die of 990.72 by
498.96 um and a top die of 4,218.24 by 1,054.62 um, 4.00 to 1. The
release's synthesized netlists are held to the digests of release 1.0.1
(`make release-netlist-check`, in the landing check). Both forms share the
top's flow. The tile and the top's first three layouts below were built
from the RTL before the ring controller's fix, which changes the top alone;
the top's fourth layout has it. The top's flow changed after the fourth
layout (the SRAM clock chains' delay in hand and the clock mux's buffer),
and no four-lane layout has been built with it yet.

Closed:

- the first synthesis count (21,091 cells a tile, 12,414 in the top) and
  the outline derived from it (plan, "Four-lane form");
- the interface and the plan at four lanes (bus rate, back-to-back valid
  cycles, latency 9 cycles, the credit loop's one cycle of slack, the 16
  blanking cycles with a ring access, the pixel stream at its full rate),
  and review rows L1 to L3;
- the bench at four lanes on the RTL of `14e8427`: 11 of 12 runs pass, row time 528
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
  views: 1,877 pins within 0.077 ns (`pix_valid` within 0.011 ns);
- the top's fourth layout, built at `b643bb9` with the fixed RTL and the
  fitted wire capacitance (`top_l4_s5`): sign-off timing (setup +0.116 ns,
  hold +0.008 ns), electrical limits, placement, routing and antennas pass.

Open:

- the bench's `access` run fails at four lanes on the locked testbench's
  own stimulus check ("frame at a set edge asked for too late", 16
  errors, every transfer right), because its overlap steps send four
  frames into a row that is 512 cycles shorter than at two lanes. Coverage
  and mutants need every run to pass, so neither can run at four lanes,
  and the gate-level runs fail on the same run. All are listed in
  `signoff/pending`;
- port skew on the top's fourth layout: four pixel port registers are
  clocked 2.3 ns before the mean (`pix_data[181]` at 2.147 ns against
  4.491 ns). They hang on a copy of the north group's root buffer
  (`clone_1_clock_root_north`, already in the routed layout before the ECO)
  that bypasses the group's delay cells; which step made the copy was not
  traced. That layout was built before the ECO's sizing pass, and none of
  its own checks, DRC or LVS were run;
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

### Release 1.0.1

Every figure below comes from the closing run (`make signoff` on a clean
clone of `b192e50`): the sign-off runs of both levels, and the own checks
of `checks/` on the same layouts.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock, setup at slow with 5% OCV | 7.142 ns, slack at least 0 | tile +0.142 ns; top +0.140 ns | sign-off `slack` |
| Hold, slow and fast, both modes | at least 0 | tile +0.081 ns; top +0.063 ns | sign-off `slack` |
| Row time | 2,048/L + 16 cycles: 1,040 at the built two lanes (528 at four) | 1,040 | bench workload |
| Latency, signal sample to pixel | at most 13 cycles | 10, on the RTL and the final netlists | bench and gate-level runs |
| Tile outline | at most 370,000 um2 | 360,804 um2 | sign-off `goals` |
| Top outline | at most 3,745,000 um2 | 3,688,871 um2 (3,857.28 x 956.34 um) | sign-off `goals` |
| Clock insertion in the tile | at most 1.6 ns | 1.263 ns | `make clock-check-tile` |
| Clock insertion from the clock port | at most 5.1 ns | 4.522 ns | `make clock-check-top` |
| Skew in the tile | at most 0.5 ns | 0.208 ns | `make clock-check-tile` |
| Skew over all core registers | at most 0.7 ns | 0.596 ns | `make clock-check-top` |
| SRAM clock pins against their tile's pin | within 0.15 ns (plan) | -0.068 to +0.048 ns | `make clock-check-top` |
| Port skew at port registers | 0.5 ns | 0.195 ns | sign-off `clocks` |
| Flat timing across the hierarchy | slack at least 0 | setup +0.148 ns, hold +0.067 ns | `make flat-timing` |
| Tile model against flat timing | 100 ps at each boundary path | worst 0.088 ns of 14,968 checks over 1,877 pins, with the port paths and the typical view | `make model-check` |
| Hold buffers | under 8% of tile cell area | 19 buffers, 0.12% | `make hold-buffer-check` |
| TopMetal2 spacing (TM2.bR) | 5 um beside a line over 5 um wide | no line over 4.5 um | `make tm2-check` |
| Static drop, worst rail | 1% tile, 2% top | tile 0.125%; top 0.102% | sign-off `ir` |
| Power, workload at 140 MHz | none | tile 27.3 mW; top 174.7 mW with its tiles (typical) | sign-off `power` |
| Channels between tiles | at most 30 um | 29.76 um | `make channel-check` |
| Scan | every chain flushes | 5 chains in the tile, 8 in the top | `make scan-check-tile`, `scan-check-top` |
| DRC and LVS | clean | clean at both levels, the kit's extra rules included | sign-off `drc`, `lvs` |
| Cells, tile and top | 34,000 and 24,000 planned, at most 51,000 and 36,000 | 14,085 and 12,386, buffers and ties aside (15,122 and 13,451 synthesized) | sign-off `size` |

Figures from placement and global routing use estimated parasitics. The
SRAM and tile timing at the top rests on their Liberty views; flat timing
and the model comparison expand the tiles. The closing run's clone lay
beside the project's folder, so its sign-off runs compared the lock and
passed it.

### Four-lane form

From this checkout's runs: the tile's first layout (built at `92127e0`,
sign-off `tile_l4_s1`, figures recorded by `tile_l4_rec`), the top's
second layout (built at `00c6b31`, sign-off `top_l4_s2`, figures recorded
by `top_l4_rec`, own checks in `build/flat_l4`) and, where the row says
so, the top's third layout (built at `bd9ab1c`, sign-off `top_l4_s4` of timing, clocks, electrical limits,
placement, routing and antennas, clock check and flat timing in `build/flat_l4_s4`).
The fourth layout (built at `b643bb9` with the fixed RTL, `top_l4_s5`)
gave setup +0.116 ns and hold +0.008 ns and missed port skew (above); its
other checks were not run. There has been no clean-clone run of
`make signoff-l4` yet.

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

## Release 1.0.1

Release 1.0.1 is commit `b192e50`: the RTL frozen at `14e8427`, the tile of
release 1.0 and the top laid out again with the flow of `379ced7`, with
the top's figures recorded in `runs/signoff.csv`. The commits after it
change documents, `signoff/pending` and runs/ only. An earlier layout of
the same RTL (flow of `359441a`) passed sign-off but missed the top's
clock check on three SRAM clock pins, and is not the release (record
"Release 1.0.1: the set sent again after a core reset").

- Closing run: `make signoff` on a clean clone of `b192e50`, beside the
  project's folder, SIGNOFF PASS at both levels, every own check passing,
  7,974 s on this machine, with a CI trial and the tile's release run
  beside it for part of the time.
- Release runs: `signoff run --release` gives SIGNOFF PASS at both levels
  on the closing run's databases (`tile_rel101c_rel`, `top_rel101c_rel`).
- Views: `make views` in the closing run wrote the tile's GDS, LEF,
  Liberty at slow, typical and fast and SDC for `func` and `shift`, and the
  top's GDS, netlist, SPEF at slow, typical and fast and SDC for `func` and
  `shift`, with `MANIFEST.txt` (commit `b192e50`). `make spef-compare`
  found the top's SPEF views within 0.0001 of its sign-off's parasitics at
  every corner. The integration notes say what was checked on each view
  and what was not.
- The synthesized netlists are held to the digests of the closing run
  (`make release-netlist-check`); the tile's is release 1.0's.

Release 1.0 (`c4b5130`) is withdrawn: its ring controller puts staged
values into use after a core reset. Its closing runs stay in runs/ (record
"Closing runs of release 1.0").

Open items:

- The release DRC of both levels leaves out the kit's extra rules, as
  `signoff` does for every release of over 10,000 cells. The closing run
  ran them at both levels and found nothing.
- The model check leaves out the reset pins in shift, where the views hold
  only the func arcs and miss up to 3.2 ns of the tile's reset tree (flat
  slack still over 48 ns), and removal at the reset pins, for which the
  views have no value (integration notes, "Tile model against flat
  timing").
- The four-lane form is built beside the release as a form of its own
  (above).
- Neither level was checked against the kit's density rules (sign-off
  notes "density was not checked"), and neither GDS has metal fill. Fill
  and its density check are left to the chip's assembly.

## Building and testing

The test command is `make check`. CI runs it through `.ci/run` on a clean
clone. It runs the model's tests and the comparison of the release's
synthesized netlists with those of release 1.0.1, then both forms side by
side: for each, the reset check and its failing case, the bench with its
coverage and mutants at both levels through `signoff`, the tile's flow to
global placement with its constraint, supply and floorplan checks, and
`signoff run --early` on the placed tile and on the top's synthesized
netlist. The four-lane form adds the slot-phase check of its bench runs.

| Command | What it does |
|---|---|
| `make check` | the landing check above, 9.2 minutes on a clean clone of `a8d586a` here |
| `make signoff` | both levels rebuilt to GDS with the top's ECO stage, sign-off of the tile and the top, every own check, the hand-off views and their SPEF against sign-off's (2 h 13 min on a clean clone of `b192e50`); `SIGNOFF_FLAGS=--release` makes both sign-off runs release runs |
| `make cadc_top-eco` | the top to GDS and its ECO stage on the routed layout, 42 minutes from synthesis on 8 threads in the closing run, beside the tile's sign-off |
| `make cadc_tile-finish`, `make cadc_top-finish` | a level to GDS (stages: synth, floorplan, gp, place, cts, grt, route, finish) |
| `make cadc_tile-abstract` | the tile's LEF and Liberty views for the top, one corner a session |
| `make views` | the hand-off views of both levels from their final layouts, with a manifest |
| `make own-checks` | the own checks of `checks/` on the final layouts |
| `make count` | the first-synthesis cell count at four and two lanes |
| `make FORM=l4 TARGET` | any target above for the four-lane form, with its own build variants, sign-off names and output folders |
| `make signoff-l4` | `make signoff` for the four-lane form (not yet run as a whole) |
| `make release-netlist-check` | both levels' synthesized netlists at two lanes against the digests of release 1.0.1 |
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
