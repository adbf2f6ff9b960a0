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

For example, in the closing runs of releases 1.0 and 1.0.1 (`make
signoff` on clean clones of `c4b5130` and `b192e50`) the floorplan reads 14,095 cells and 217,240 um2 with scan. That
is 217,240 / 0.62 / 898.56 = 389.9 um, or 104 rows (393.12 um). The die is
then 900.48 by 400.68 um and placement starts at 61.5%. Note that the
plan's 490 um assumed 17,000 cells in four lanes, so the top reads the
tile's size from its LEF and not from the plan.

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
take 5.3% of Metal4. These figures are estimates from placement. Sign-off
uses the bench's workload and extracted parasitics, and on the two-lane tile
it measures 0.125% (1.50 mV) on VDD and 0.102% (1.23 mV) on VSS in the
closing run.

## Scan

The flops are swapped for `sg13g2_sdfrbpq_1` before the floorplan
(`scan_replace` crashes on IHP once the grid exists) and stitched by
location after global placement (`scan.tcl`, with `scan::stitch` from the
frame).

| Chain | In | Out | Clock | Flops |
|---|---|---|---|---|
| 0 to 3 | `scan_in[k]` | `scan_out[k]` | `clk` | 410, 410, 410, 409 |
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
clock arrival (`at_mean_arrival`). Where two values are given, the first is
the input's and the second the output's.

| Ports | func | shift | Minimum |
|---|---|---|---|
| `col_*` in | 4.4 ns, `clk` | 4.4 ns, `ring_clk` | 0 |
| `row_in_*` in, `row_out_*` out | 3.6 and 3.7 ns, `clk` | the same against `ring_clk` | 0.05 and -0.2 ns |
| `coef_*` in, `coef_credit`, `coef_busy`, `wb_*`, `pix_*` out | 3.0 ns, `clk` | the same against `ring_clk` | 0 |
| `ring_*` in and out | 25.6 ns, `ring_clk` | 25.6 ns | 0.1 and -0.6 ns |
| `scan_in[3:0]`, `scan_out[3:0]` | 3.6 and 3.7 ns, `clk` | 25.6 ns | 0.05 and -0.2 ns |
| `scan_in[4]`, `scan_out[4]` | 25.6 ns, `ring_clk` | 25.6 ns | 0.1 and -0.6 ns |

The budgets of a hop from one tile's east pin to the next tile's west pin
add up to more than a period, because the two tiles may see their clock at
different times. The top holds its four `clk` pins within 0.15 ns and its
four `ring_clk` pins within 0.5 ns, and the plan derives the budgets from
those offsets (plan, "Timing budgets"). The negative output minimums
keep `row_out_*` steady for 0.2 ns and `ring_out_*` for 0.6 ns after the
edge, so the next tile's input minimum still holds when its clock comes that
much late. In func the core chains' end flops run on `clk`, where 25.6 ns
would be more than three periods, so their ports are timed like the row bus
between tiles. In shift those chains still hop between the tiles' `clk`
pins, so they keep the row hop's minimums. The raw resets are asynchronous:
each has a bound of one `clk` period in func, where it reaches only its
synchronizer, and 20 ns in shift, where the bypass takes it to every flop of
its domain. Neither has a hold check. The two clocks share no path in the
tile. The flow leaves `scan_en` free so that shift paths get hold repair,
and bounds its tree by one `clk` period.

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
The run table (document "Runs") gives the figures of every run, and the
records beside it the causes.

### Signed-off layout

The tile was signed off on its third pass (record "Third pass of the tile:
signed off"). The closing run rebuilt the same database from a clean clone,
and the figures below come from that run. Slacks are those of sign-off, with
its own extraction per corner. The clock figures come from
`clock-check-tile`, which takes late arrivals from the `clk` pin at slow
with the 5% derate and the flow's extraction.

| Figure | Closing run |
|---|---|
| die | 900.48 by 400.68 um |
| placed cells | 16,911 |
| utilization | 72.5% |
| worst setup slack | +0.142 ns |
| worst hold slack | +0.081 ns |
| `clk` arrival at the registers | 1.055 to 1.263 ns |
| `clk` skew | 0.208 ns |
| `ring_clk` arrival at its four registers | 1.292 ns, 0.082 ns after the `clk` mean |
| `sg13g2_antennanp` | 270: 247 beside the inputs, 19 at global routing, 4 at detailed routing |
| wire length | 541 mm |

The limits of the clock figures are 1.6 ns for insertion, 0.5 ns for skew
and 0.5 ns between the two trees. Delay cells at the `ring_clk` pin bring the
ring registers to the core's arrival.

The tile's Liberty views see at each clock pin the edge of the buffer that
the top places beside it (`sg13g2_buf_16` on `clk`, `sg13g2_buf_8` on
`ring_clk`, through 20 um of Metal4). The transition goes in without the
buffer's own delay, which the top times. `write_timing_model` leaves the
derates out, so `abstract.tcl` puts them back into the setup and hold values.
In the closing run's slow view the `clk` pin has an insertion of 0.94 to
1.15 ns. On the second-pass layout, where the edge was first added, an ideal
edge gave 0.89 to 1.11 ns and the buffer's edge 0.93 to 1.15 ns (record
"Tile views behind the top's clock buffers, and routing on the routed
tile").

| Step | Closing run, 6 threads |
|---|---|
| synthesis | 20 s |
| floorplan | 8 s |
| global placement | 56 s |
| detailed placement | 24 s |
| clock tree | 47 s |
| global routing | 128 s |
| detailed routing with antenna repair, and fill | 919 s |
| final report and GDS | 71 s |

### First full pass

These figures come from the first full pass of the two-lane tile (record
"First full pass of the tile"), on 4 threads and with the RTL of that time.
None of them holds for the signed-off layout. Until the final step the
parasitics are estimates (placement, then global routing). The final figures
use the flow's own extraction (`6_final.spef`, one RC corner for both).

| Figure | Placed | Clock tree | Global route | Final |
|---|---|---|---|---|
| cells (fill left out) | 16,819 | 17,324 | 17,587 | 17,601 |
| utilization | 66.8% | 72.1% | 72.6% | 72.6% |
| worst setup slack | +0.25 ns | +0.12 ns | -0.105 ns | +0.05 ns |
| setup TNS | 0 | 0 | -0.1 ns, 1 endpoint | 0 |
| worst hold slack | +0.05 ns | +0.03 ns | met | +0.04 ns |
| clock insertion, `clk` | ideal | 1.03 to 1.36 ns | | 0.94 to 1.26 ns |
| clock skew, `clk` | | 0.33 ns | | 0.32 ns |

The die was 900.48 by 408.24 um. The worst placed paths ran inside lane 0,
from `s2_slot` through 28 cells to the write-back word (`wb_word`), where a
`sg13g2_buf_1` fanned out to eight loads with a 0.65 ns slew. On the final
layout the worst path started at `col_valid`: its 4.4 ns budget left 2.5 ns,
and a chain of three placement buffers took it to the input registers of
lane 0 (`waiting_sample`). The ports are buffered with `sg13g2_buf_4`,
because the default `sg13g2_buf_1` left `col_valid` with a 0.8 ns slew and
the four-lane tile missed by 0.249 ns. No setup repair runs before the clock
tree.

Insertion and skew in this table are those of `report_clock_latency`, with
the 5% derates, from the `clk` pin driven by `sg13g2_buf_8`. The ring tree
was not yet built to the core's arrival, and the ring clock reached its four
registers at about 0.2 ns, a nanosecond ahead of the core registers.
Sign-off failed output hold in shift on that offset.

Global routing had no overflow. Metal2 was used to 72.7% of its adjusted
capacity, Metal3 to 44.6% and Metal4 to 13.2%. Repair at global routing
brought the setup slack from -0.895 ns to -0.105 ns, as expected of global
routing's pessimism here, and the final layout met it again.

Detailed routing ended with no violation. The router went from 3,440
violations after its first pass, mostly Metal2 spacing and shorts, to 1,054,
974, 5 and 0. Antenna repair then found 11 nets, added 14 diodes and routed
them clean. With the guard diodes beside the inputs and those of global
routing the tile held 275 `sg13g2_antennanp`. Wire length was 561 mm.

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
