# cadc_tile physical design

The tile is hardened once and placed four times in a row along the south
edge of the top (`u_tile0` to `u_tile3`). It runs on OpenROAD-flow-scripts
with the settings in `config.mk` and one hook per concern in this folder.
The stage targets, the content-hash stamps and the shared scripts are
described in the frame's own README (`flow/common`).

## Outline

The width comes from what sits above the tile. Two SRAM banks of 416.64 um
with a 65 um channel between them span 898.28 um, so we take the next whole
number of sites for the core: 1,872 sites of 0.48 um, 898.56 um. The die adds
two sites on each side and is 900.48 um wide.

The height comes from the cell area at 62% utilization. The area is the one
that placement starts from: scan flops already swapped in, ABC's buffers
already removed. `floorplan.tcl` divides it by 0.62 and by the core width and
rounds up to whole rows of 3.78 um. One row is left free above and below the
core, since `initialize_floorplan` snaps the rows to whole row heights from
the die origin.

For example, the synthesis of the current RTL gives 21,543 cells and
303,665 um2 with scan. That is 303,665 / 0.62 / 898.56 = 545.1 um, or
145 rows (548.10 um). The die is then 900.48 by 555.66 um and placement starts
at 61.7%. Note that the plan's 490 um assumed 17,000 cells, so the top
reads the tile's size from its LEF and not from the plan.

## Pins

| Edge | Layer | Pins | Rule |
|---|---|---|---|
| west | Metal3 | `row_in_*`, `ring_in_*`, `scan_in[4:0]`, `clk`, `rst_n`, `ring_clk`, `ring_rst_n`, `scan_mode`, `scan_en` | 45 slots spread evenly over the core height on the 0.42 um track grid |
| east | Metal3 | `row_out_*`, `ring_out_*`, `scan_out[4:0]` | same offset and layer as the west twin |
| north | Metal2 | `coef_*`, `wb_*`, `pix_*` | slot k's 82 pins over lane k at 2.40 um, `pix_valid` at the centre |
| south | Metal2 | `col_data`, `col_valid` | sample i's 17 bits over lane i at 12.96 um, `col_valid` at the centre |

The west order runs from `row_in_black[0]` in the south to `row_in_dgain[11]`
in the north, with the clocks, resets and test pins in between. Each core
scan input `scan_in[k]` sits in the middle of its chain's band, so the first
and last hops of a chain stay short. Because the east twins share the west
offsets, the row bus, the ring and the scan chains run straight from one
instance to the next across the 30 um channels.

## Power grid

| Layer | Shape | Width um | Pitch um | Role |
|---|---|---|---|---|
| Metal1 | rails | 0.44 | 3.78 | follow the rows |
| Metal4 | vertical straps | 1.00 | 37.92 | join every rail, VDD and VSS 2.0 um apart |
| Metal5 | horizontal stripes | 5.00 | 37.80 | the tile's supply pins, to the die edge |

Metal1 and Metal5 both run east and west, so without the Metal4 straps most
rails would float. The tile's share of the static drop is 1% (12 mV). At
placement, with 0.2 toggle activity on the inputs, the tile draws about
132 mW at the typical corner, and `analyze_power_grid` fed from the Metal5
pins gives a worst drop of 5.6 mV on VDD (0.47%) and 7.4 mV on VSS (0.61%). The
first grid had straps of 1.6 um every 75.84 um and dropped 1.75%, most of it
on the rails beside the east edge and in the Via1 to Via3 stacks at 20 ohm
a cut. Halving the pitch cut the drop by a factor of four, while the strap
width hardly mattered (0.8 or 1.6 um changed it by 0.01 points). The straps
take 5.3% of Metal4. These figures are estimates: the sign-off drop uses the
bench's workload and extracted parasitics.

## Scan

The flops are swapped for `sg13g2_sdfrbpq_1` before the floorplan
(`scan_replace` crashes on IHP once the grid exists) and stitched by
location after global placement (`scan.tcl`, with `scan::stitch` from the
frame).

| Chain | In | Out | Clock | Flops |
|---|---|---|---|---|
| 0 to 3 | `scan_in[k]` | `scan_out[k]` | `clk` | 505, 504, 504, 504 |
| 4 | `scan_in[4]` | `scan_out[4]` | `ring_clk` | 4 |

The core flops are split into four bands of equal count from south to north.
Each band is walked west to east in columns of 20 um, up one column and down
the next. The two stages of each reset synchronizer stay neighbours with the
first stage ahead, so no chain can end on a first stage. The chains as the
netlist holds them are written to `scan_chains.txt` in the tile's reports
folder for the scan flush simulation.

## Constraints

| File | Used by | Clocks | Held by case analysis |
|---|---|---|---|
| `cadc_tile.func.sdc` | sign-off, mode func | `clk` 7.142 ns on `clk`, `ring_clk` 50 ns on `ring_clk` | `scan_mode` 0, `scan_en` 0 |
| `cadc_tile.shift.sdc` | sign-off, mode shift | `ring_clk` 50 ns on both `clk` and `ring_clk` | `scan_mode` 1, `scan_en` 1 |
| `cadc_tile.flow.sdc` | the flow and the abstract views | as func | `scan_mode` 0, `scan_en` left free |

The tile's pin budgets are the plan's and count from the registers' mean
clock arrival (`at_mean_arrival`). Every input has a minimum delay of 0.

| Ports | func | shift |
|---|---|---|
| `col_*` in | 4.4 ns, `clk` | 4.4 ns, `ring_clk` |
| `row_in_*` in, `row_out_*` out | 3.5 and 3.6 ns, `clk` | the same against `ring_clk` |
| `coef_*` in, `coef_credit`, `coef_busy`, `wb_*`, `pix_*` out | 3.0 ns, `clk` | the same against `ring_clk` |
| `ring_*` in and out | 10 ns, `ring_clk` | 10 ns |
| `scan_in[3:0]`, `scan_out[3:0]` | 3.5 and 3.6 ns, `clk` | 10 ns |
| `scan_in[4]`, `scan_out[4]` | 10 ns, `ring_clk` | 10 ns |

In func the core chains' end flops run on `clk`, so their ports are timed
like the row bus between tiles. The raw resets are asynchronous: each has a
bound of one `clk` period in func, where it reaches only its synchronizer,
and 20 ns in shift, where the bypass takes it to every flop of its domain.
Neither has a hold check. The two clocks share no path in the tile. The flow
leaves `scan_en` free so that shift paths get hold repair, and bounds its
tree by one `clk` period.

## Flow settings

| Stage | Settings |
|---|---|
| synthesis | `ABC_AREA = 1`, `SYNTH_HIERARCHICAL = 1` keeping modules over 400 gate equivalents (each lane and queue), so equal registers of different lanes are not merged |
| floorplan | ABC's buffers removed, core sized by `floorplan.tcl`, pins by `pins.tcl`, tracks of 0.48 by 0.42 um, routing Metal2 to Metal4, grid by `pdn.tcl` and checked by `check_power_grid` |
| placement | density 0.68, timing and routability driven, chains stitched and new cells tied to the grid after global placement |
| clock tree | clusters of 8 sinks, buffers every 100 um, repair in `clock.tcl` after the constraints are read again with `clock_tree_built` set |
| routing | layer adjustments 0.65 on Metal2 and 0.15 on Metal3 and Metal4, fill cells without decap |

## Placement results

Placement parasitics and ideal clocks, so the slacks are estimates.

| Figure | Value |
|---|---|
| die | 900.48 x 555.66 um |
| cells placed | 24,063 with port and repair buffers |
| utilization | 61.7% at the start, 66.1% after repair |
| worst setup slack, slow | +0.227 ns, no failing endpoint |
| worst hold slack, fast | +0.05 ns |
| synthesis to detailed placement | about 4 min on 4 threads |

The worst paths run from `col_valid` through seven cells to the active set
registers (`active_black_negated`) and the lanes' `issue_sample` registers.
With the default `sg13g2_buf_1` port buffers the same pin had a 0.8 ns slew
and the tile missed by 0.249 ns (TNS -3.47 ns), so the ports are buffered
with `sg13g2_buf_4`. No setup repair runs before
the clock tree in this flow.

## Checks

| Target | What it does |
|---|---|
| `make cadc_tile-ci-checks` | reads each SDC on the globally placed tile: any warning (a name that matches nothing, an unconstrained endpoint), a broken grid, a supply pin off its net or an illegal macro fails |
| `make cadc_tile-check-floorplan` | `scripts/check_floorplan.py` against `floorplan.toml`: utilization, keep-outs, pin edges and twins, bus bits over their lanes, grid and routing layers, chain count, ends, clocks, balance and synchronizer stages |
| `make cadc_tile-check-floorplan-bad`, `make cadc_tile-ci-checks-bad` | the same checks on the faulty inputs in `tests/cases`, which they must fail |
| `make cadc_tile-timing` | placed setup and hold with the worst paths |
| `make cadc_tile-abstract` | LEF and one Liberty view per corner for the top |
| `make cadc_tile-picture` | `runs/cadc_tile_placed.png` |
