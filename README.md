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

Not signed off. STATUS_TABLE

## Targets and results

RESULTS_TABLE

## Building and testing

The test command is `make check`. CI runs it through `.ci/run` on a clean
clone. It runs the model's tests, the bench and its mutants through
`signoff` at both levels, the tile's flow to global placement with its
constraint, supply and floorplan checks, and `signoff run --early` on the
placed tile and on the top's synthesized netlist.

| Command | What it does |
|---|---|
| `make check` | the landing check above, about 15 minutes on 8 cores |
| `make count` | the first-synthesis cell count at four and two lanes |
| `make cadc_tile-place`, `make cadc_top-place` | a level to placement (stages: synth, floorplan, gp, place, cts, grt, route, finish) |
| `make cadc_tile-abstract` | the tile's LEF and Liberty views for the top |
| `make reset-check`, `make scan-check-tile`, `make scan-check-top` | the four-state reset simulation and the scan flush through every chain |
| `python3 model/gen_cases.py` | regenerates the bench's cases in `tests/cases/` |

The tools are those installed on the build machine: the `signoff` command,
which is the project's sign-off, OpenROAD-flow-scripts at `$FLOW_HOME` with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout
and Python 3.11. The IHP SG13G2 kit is read from `$PDK_ROOT`, and none of
its files are in this repository. `build/` holds every generated file.

## Layout

| Folder | Content |
|---|---|
| `doc/` | the plan (specification with floorplan and clocking), the interface, the design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | generated bench cases and the bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow by level, on OpenROAD-flow-scripts |
| `checks/` | the own checks that `signoff` does not make |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | the run table, the run records and layout pictures |
