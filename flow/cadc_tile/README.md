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

For example, the synthesis of the current RTL gives 14,797 cells and
222,444 um2 with scan. That is 222,444 / 0.62 / 898.56 = 399.3 um, or
106 rows (400.68 um). The die is then 900.48 by 408.24 um and placement
starts at 61.8%. Note that the plan's 490 um assumed 17,000 cells in four
lanes, so the top reads the tile's size from its LEF and not from the plan.

## Pins

| Edge | Layer | Pins | Rule |
|---|---|---|---|
| west | Metal3 | `row_in_*`, `ring_in_*`, `scan_in[4:0]`, `clk`, `rst_n`, `ring_clk`, `ring_rst_n`, `scan_mode`, `scan_en` | 45 slots spread evenly over the core height on the 0.42 um track grid |
| east | Metal3 | `row_out_*`, `ring_out_*`, `scan_out[4:0]` | same offset and layer as the west twin |
| north | Metal2 | `coef_*`, `wb_*`, `pix_*` | slot k's 82 pins over band k at 2.40 um, `pix_valid` at the centre |
| south | Metal2 | `col_data`, `col_valid` | sample i's 17 bits over band i at 12.96 um, `col_valid` at the centre |

A band is a quarter of the core width. With two lanes, lane j spans bands 2j
and 2j+1, since it takes two samples and serves two banks.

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
rails would float. The tile's share of the static drop is 1% (12 mV). The
grid was sized on the four-lane tile, whose core was 653.94 um high. At
placement, with 0.2 toggle activity on the inputs, that tile drew about
132 mW at the typical corner, and `analyze_power_grid` fed from the Metal5
pins gives a worst drop of 5.6 mV on VDD (0.47%) and 7.4 mV on VSS (0.61%). The
first grid had straps of 1.6 um every 75.84 um and dropped 1.75%, most of it
on the rails beside the east edge and in the Via1 to Via3 stacks at 20 ohm
a cut. Halving the pitch cut the drop by a factor of four, while the strap
width hardly mattered (0.8 or 1.6 um changed it by 0.01 points). The straps
take 5.3% of Metal4. The drop has not been measured again on the two-lane
tile, which has fewer cells under the same straps. These figures are
estimates, because the sign-off drop uses the bench's workload and extracted
parasitics.

## Scan

The flops are swapped for `sg13g2_sdfrbpq_1` before the floorplan
(`scan_replace` crashes on IHP once the grid exists) and stitched by
location after global placement (`scan.tcl`, with `scan::stitch` from the
frame).

| Chain | In | Out | Clock | Flops |
|---|---|---|---|---|
| 0 to 3 | `scan_in[k]` | `scan_out[k]` | `clk` | 411, 410, 410, 410 |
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
| `ring_*` in and out | 25 ns, `ring_clk` | 25 ns |
| `scan_in[3:0]`, `scan_out[3:0]` | 3.5 and 3.6 ns, `clk` | 25 ns |
| `scan_in[4]`, `scan_out[4]` | 25 ns, `ring_clk` | 25 ns |

The ring and scan budgets of 25 ns in and 25 ns out add up to the 50 ns
`ring_clk` period, so a hop from one tile's east pin to the next tile's west
pin closes with both spent. In func the core chains' end flops run on `clk`,
where 25 ns would be more than three periods, so their ports are timed like
the row bus between tiles. The raw resets are asynchronous: each has a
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
| routing | `route.tcl`: layer adjustments 0.65 on Metal2 and 0.15 on Metal3 and Metal4, an antenna diode beside every gate behind a signal input pin; fill cells without decap |

## Results

All figures are at the slow corner for setup and the fast corner for hold.
Until the final step the parasitics are estimates (placement, then global
routing). The final figures use the flow's own extraction (`6_final.spef`,
one RC corner for both), so sign-off's per-corner extraction can move them by
a few tens of ps.

| Figure | Placed | Clock tree | Global route | Final |
|---|---|---|---|---|
| cells (fill left out) | 16,819 | 17,324 | 17,587 | 17,601 |
| utilization | 66.8% | 72.1% | 72.6% | 72.6% |
| worst setup slack | +0.25 ns | +0.12 ns | -0.105 ns | +0.05 ns |
| setup TNS | 0 | 0 | -0.1 ns, 1 endpoint | 0 |
| worst hold slack | +0.05 ns | +0.03 ns | met | +0.04 ns |
| clock insertion, `clk` | ideal | 1.03 to 1.36 ns | | 0.94 to 1.26 ns |
| clock skew, `clk` | | 0.33 ns | | 0.32 ns |

The die is 900.48 by 408.24 um and placement starts at 61.8%. The worst
placed paths run inside lane 0, from `s2_slot` through 28 cells to the
write-back word (`wb_word`), where a `sg13g2_buf_1` fans out to eight loads
with a 0.65 ns slew. On the final layout the worst path starts at
`col_valid`: its 4.4 ns budget leaves 2.5 ns, and a chain of three
placement buffers takes it to the input registers of lane 0
(`waiting_sample`). The ports are buffered with `sg13g2_buf_4`, because the
default `sg13g2_buf_1` left `col_valid` with a 0.8 ns slew and the four-lane
tile missed by 0.249 ns. No setup repair runs before the clock tree.

Insertion and skew are those of `report_clock_latency`, with the 5% derates,
from the `clk` pin driven by `sg13g2_buf_8`. The limits are 1.6 ns and
0.5 ns. The ring clock reaches its four registers at 0.22 ns.

The tile's Liberty views see at each clock pin the edge of the buffer that
the top places beside it (`sg13g2_buf_16` on `clk`, `sg13g2_buf_8` on
`ring_clk`, through 20 um of Metal4). The transition goes in without the
buffer's own delay, which the top times, and write_timing_model leaves the
derates out. At slow the `clk` pin then gets an insertion of 0.93 to 1.15 ns,
where an ideal edge gave 0.89 to 1.11 ns.

Global routing has no overflow. Metal2 is used to 72.7% of its adjusted
capacity, Metal3 to 44.6% and Metal4 to 13.2%. Repair at global routing
brought the setup slack from -0.895 ns to -0.105 ns, as expected of global
routing's pessimism here, and the final layout meets it again.

Detailed routing ends with no violation. The router went from 3,440
violations after its first pass, mostly Metal2 spacing and shorts, to 1,054,
974, 5 and 0. Antenna repair then found 11 nets, added 14 diodes and routed
them clean. With the 248 guard diodes and those of global routing the tile
holds 275 `sg13g2_antennanp`. Wire length is 561 mm.

| Step | Time on 4 threads |
|---|---|
| synthesis | 31 s |
| floorplan | 14 s |
| global placement | 83 s |
| detailed placement | 42 s |
| clock tree | 39 s |
| global routing, most of it pin access | 270 s |
| detailed routing with antenna repair | 1,703 s |
| fill, final report and GDS | 92 s |

## ECO on the routed tile

A detailed_route on the routed database reads every wire that the router
left. It must run in a session that has not called `extract_parasitics`, on
a database written before any extraction. Extraction orders each net's wire
into one path from the driver to the loads, and the router then reads a turn
into a pin end (a point with an extension of 0) as a diagonal segment. On
this tile that stops it with DRT-1010 on the north pins, where the last step
into the pin follows a jog (`pix_data[9]`, `wb_word[13]`). Such a session
reads its parasitics from SPEF files written in a session of their own.

## Checks

| Target | What it does |
|---|---|
| `make cadc_tile-ci-checks` | reads each SDC on the globally placed tile: any warning (a name that matches nothing, an unconstrained endpoint), a broken grid, a supply pin off its net or an illegal macro fails |
| `make cadc_tile-check-floorplan` | `scripts/check_floorplan.py` against `floorplan.toml`: utilization, keep-outs, pin edges and twins, bus bits over their lanes, grid and routing layers, chain count, ends, clocks, balance and synchronizer stages |
| `make cadc_tile-check-floorplan-bad`, `make cadc_tile-ci-checks-bad` | the same checks on the faulty inputs in `tests/cases`, which they must fail |
| `make cadc_tile-timing`, `-timing-cts`, `-timing-final` | setup and hold with the worst paths, placed, after the tree and on the final layout, with clock latencies once the tree exists |
| `make cadc_tile-abstract` | LEF and one Liberty view per corner for the top, from the final layout (`TILE_ABSTRACT_FROM=4_cts` or `3_place` for earlier ones) |
| `make cadc_tile-clock-edge` | the transition of the top's pin buffers at each corner, from the views' pin capacitance, against the settings that the views are written with |
| `make cadc_tile-picture`, `-picture-routed` | `runs/cadc_tile_placed.png` and `runs/cadc_tile_routed.png` |
