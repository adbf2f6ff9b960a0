# Flow frame

Both hardened levels, `cadc_tile` and `cadc_top`, run on OpenROAD-flow-scripts
(ORFS, `$FLOW_HOME`). Make drives everything from the project root. A level is
a folder `flow/LEVEL/` with its ORFS settings in `config.mk` and its make rules
in `rules.mk`, which starts with

    $(eval $(call level,LEVEL))

That call, from `flow.mk`, defines one target per stage:

| Target | ORFS steps | Database kept |
|---|---|---|
| `LEVEL-synth` | Yosys, `1_synth` | `1_synth.odb`, `1_2_yosys.v` |
| `LEVEL-floorplan` | `2_1` to `2_4` | `2_floorplan.odb` |
| `LEVEL-gp` | `3_1` to `3_3`, global placement | `3_3_place_gp.odb` |
| `LEVEL-place` | `3_4`, `3_5`, repair and detailed placement | `3_place.odb` |
| `LEVEL-cts` | `4_1` | `4_cts.odb` |
| `LEVEL-grt` | `5_1` | `5_1_grt.odb` |
| `LEVEL-route` | `5_2`, `5_3` | `5_route.odb` |
| `LEVEL-finish` | `6_*` and the merged GDS | `6_final.odb`, `6_final.gds` |

Each target needs the one above it. ORFS runs with `WORK_HOME=build/LEVEL`,
so a level's files land in `build/LEVEL/{results,reports,logs,objects}/ihp-sg13g2/LEVEL/VARIANT/`.
The variant is `LEVEL_VARIANT` (default `base`), and `config.mk` may switch on
`FLOW_VARIANT`. The tile is built with two lanes, and its four-lane form is the variant `lanes4`, used only by `make count`.
ORFS runs the tile with 6 threads and the top with 8 (`cadc_tile_CORES`,
`cadc_top_CORES`), because the detailed router's result depends on the thread
count. `NUM_CORES` (default 4) sets the threads of the other OpenROAD sessions.

## Stamps

A stage runs again only when the content of its inputs changes, never
because of a file date, since `build/` can be restored with new dates. Before
any stage, `LEVEL-vars` asks ORFS for the level's resolved settings and writes
them to `build/LEVEL/stamps/VARIANT/vars.txt`. `stamp.py` then hashes, for each
stage:

- the stamp of the stage before it, so a change upstream reruns everything below;
- every setting that `variables.yaml` assigns to that stage, or to no stage,
  with the content of every file that a setting names (RTL, SDC, hooks, LEF,
  Liberty);
- settings of our own (`CADC_*`) in every stage, unless `LEVEL_ASSIGN` binds
  them to some (`CADC_SDC=cts`);
- the files in `LEVEL_STAGE_FILES`, for what a hook sources on its own.

The hash is stored in `build/LEVEL/stamps/VARIANT/STAGE.sha256` once the
stage has left its databases. A stage whose hash matches and whose outputs
exist is skipped.

## Shared Tcl

Hooks are sourced inside an ORFS procedure, so whatever they share must be
global (`::name`) or passed as arguments.

| File | Use |
|---|---|
| `tracks.tcl` | `MAKE_TRACKS`: 0.48 by 0.42 um tracks on Metal1 to Metal5 |
| `fastroute.tcl` | `FASTROUTE_TCL`: routing layers and a flat 0.3 adjustment for placement |
| `route_layers.tcl` | per-layer adjustments for global routing, sourced by each level's `PRE_GLOBAL_ROUTE_TCL` (the top then frees Metal2 and Metal4 for its channels) |
| `antenna_guard.tcl` | antenna diodes beside the gates behind a hardened block's pins |
| `check_grid.tcl` | `POST_PDN_TCL`: `check_power_grid` on every supply net |
| `supplies.tcl` | `global_connect` for cells added after the grid (placement, repair, tree) |
| `scan.tcl` | `scan::swap`, `scan::stitch`, `scan::trace`, `scan::write_chains` |
| `floorplan_report.tcl` | JSON of the placed floorplan for `scripts/check_floorplan.py` |
| `ci_checks.tcl` | constraints, supplies and macros of a placed database |
| `timing_report.tcl` | setup and hold at both corners, with clock latencies once the tree is built |
| `abstract.tcl` | one Liberty view per session, and the LEF |
| `picture.py` | PNG of a placed or routed DEF with KLayout |
| `count_cells.py` | placed-cell estimate from Yosys statistics, ABC's buffers left out (`make count`) |

`scan::stitch` takes the chains as dicts of `clock`, `in` and `out`. The
input is a port or an instance's output pin (`u_tile3/scan_out[4]`), the
output a port. Flops are grouped by the port that clocks them, traced back
through buffers, inverters, clock gates and clock muxes (through `A0`, the
functional input). The chains of one clock split its flops into bands of
equal count from south to north, in the order of their inputs, and each band
is walked west to east in columns. Pairs
named by the synchronizer rules stay neighbours, first stage ahead. The chain
lists that the scan flush simulation reads are in
`build/LEVEL/reports/ihp-sg13g2/LEVEL/base/scan_chains.txt`, one header line
per chain (`chain IN OUT CLOCK LENGTH`) and then its flops from the input on.

## Floorplan check

`scripts/check_floorplan.py` reads the JSON report of the placed database,
`flow/LEVEL/floorplan.toml`, the level's `vars.txt` and the floorplan sizing
record `floorplan_sizing.json` (written by the level's floorplan hook into its
results). The top's targets go in `flow/cadc_top/floorplan.toml`, with the
same keys. A level's rules call it as `make LEVEL-check-floorplan`.

A few keys are optional. Without `[utilization]` no utilization is held, and
without `core.utilization_setting` only the placed figure is. When the
sizing record has `free_area_um2` (the core less macros and blockages), the
utilization counts against it. `[[pins.lane_bus]]` places bus bits over equal
slices of the core, and `[[pins.tile_bus]]` over the boxes of named macros:

    [[pins.tile_bus]]
    edge = "south"
    bus = "col_data"
    per_tile = 68
    tiles = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]

`scan.west_step_um` (or `scan.column_um`) bounds how far a chain may step
west between two flops.

## Antenna diodes at block pins

OpenROAD's abstract of a hardened block has no antenna values, so
`check_antennas` never sees the top's wire into a tile pin together with the
tile's gate behind it. Both sides get a diode (`sg13g2_antennanp`) before
global routing. The tile puts one beside every gate that a signal input
reaches (`antenna::guard_inputs`, 247 diodes in the closing run), and the top
one beside every gate that a tile output drives
(`antenna::guard_block_loads cadc_tile`).
Clock inputs are left out, since the tree's buffers take them.

## Tile views for the top

`make cadc_tile-abstract` writes the routed tile's views into the tile's
results folder, `build/cadc_tile/results/ihp-sg13g2/cadc_tile/base/`:

| File | Content |
|---|---|
| `cadc_tile.lef` | abstract, pins and obstructions on Metal1 to Metal5 |
| `cadc_tile_slow.lib` | slow corner, 1.08 V, 125 C |
| `cadc_tile_typ.lib` | typical corner, 1.20 V, 25 C |
| `cadc_tile_fast.lib` | fast corner, 1.32 V, -40 C |

Each Liberty file comes from an OpenROAD session with that corner alone, from
the flow's constraints (`cadc_tile.flow.sdc`, `scan_en` free) without drivers,
with the clocks propagated and the parasitics of `6_final.spef`. Each clock pin
gets the transition of the buffer that the top places beside it
(`TILE_CLOCK_EDGE_*` in the tile's rules, checked by
`make cadc_tile-clock-edge`). `write_timing_model` leaves the derates out, so
the setup and hold values are found again with them and written back. The
clock pin's `max_clock_tree_path` is the tile's insertion, which the top's tree
takes into account.

`write_timing_model` gives an output one arc for each clock, from its latest
path, and the top reads that arc for hold as well. In the four-lane tile
`pix_valid` is the OR of the four lanes' registers, which stand across the
tile, so the earliest path to the pin is 0.13 ns (fast) to 0.35 ns (slow)
shorter than the latest, and the top read its hold that much too optimistic.
The four-lane form (`l4`) therefore also writes `cadc_tile_CORNER_early.lib`
beside each view. It is the same view with every clock-to-output arc whose
paths spread by more than 1 ps taken from the earliest path, and a top reads
it for min analysis (`read_liberty -min`). Only `pix_valid` spreads. The
release's tile is written without it.

`make cadc_tile-abstract TILE_ABSTRACT_FROM=3_place` writes the same files from
the placed tile with ideal clocks, so that the top can be placed before the
tile is routed. Their clock insertion is that of the unbuffered clock net
(about 5 ns at slow). The top's tree must never be built on them, because it
would delay every top register by that much. `TILE_ABSTRACT_FROM=4_cts` takes
the tile after its clock tree.

## CI

`make ci` runs the tile to global placement and then its checks. A level adds
its own by naming a target as a further prerequisite of `ci` in its
`rules.mk` (`ci: cadc_top-ci`). `make early-check` runs sign-off's early
checks on the placed tile and on the top's netlist, and runs the second even
when the first fails.
