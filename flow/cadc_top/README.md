# cadc_top physical design

The top holds the four hardened tiles along the south edge, sixteen SRAM banks
in two rows above them, and the feeders, port registers and ring controller in
the strips around the macros. It runs on OpenROAD-flow-scripts with the
settings in `config.mk`, and reads the tile's LEF and Liberty views from the
tile's results folder. The stage targets and stamps are those of the frame
(`flow/common`).

## Floorplan

`geometry.tcl` derives the die from the tile's and the SRAM's LEF. Across, a
100 um west strip, four tiles of 900.48 um with 29.76 um channels (30 um at most, so
they round down to whole sites) and a 30 um
east strip give 3,857.28 um with the margins. Up, the strips stack as follows.

| Strip | From um | Height um |
|---|---|---|
| margin and south strip | 0 | 34.02 |
| tiles | 34.02 | 400.68 |
| strip A, feeders of the lower row | 434.70 | 113.40 |
| lower SRAM row | 548.10 | 118.78 |
| strip B, upper feeders and pixel relay | 666.88 | 123.14 |
| upper SRAM row | 790.02 | 118.78 |
| north strip and margin | 908.80 | 47.54 |

The die is 3,857.28 by 956.34 um, 4.0 times as wide as high. The two-lane
tile is 89 um lower than the plan's 490 um, and we give most of that height
to strips A and B (ten rows each beyond the plan's 75 and 85 um). With the
planned strips and the 408.24 um tile of the first two passes the die was
888.30 um high, and the feeders, the SRAM hold buffers and their
wires spilled into the channels between the tiles and into the north strip.
Global routing then found most of its overflow over the tiles.

Each tile carries bank 4t+k of slot k: slots 0 and 3 in the lower row, flush
with the tile's west and east edges, and slots 1 and 2 above them. The middle
channel between two banks is 67.20 um. A 40 um placement blockage stands at the
south face of every SRAM.

## Tile inputs

The tile was closed with a `sg13g2_buf_2` driving each input, and its views
hold their input checks only for an edge that sharp. The top drove the
coefficient words straight from the bank registers, and `coef_valid`,
`col_valid`, the resets and `scan_en` from feeders and buffers up to 1.9 mm
away. The ring hops came at up to 0.58 ns from the previous tile's ring outputs
across the channel. On the third layout the edges reached 2.28 ns at the tile
pins, and the views then read up to 0.6 ns away from flat timing (record "Top
closure flow", section "Tile model against flat timing").

Before placement repair (`PRE_RESIZE_TCL`) `tile_inputs.tcl` gives a tile input
a `sg13g2_buf_4` of its own when its driver stands more than 20 um from the pin
or the edge there is slower than 0.15 ns at slow on the placement estimate. The
row and scan hops from the neighbouring tile arrive at about 0.1 ns, so a tile output
counts by its edge only. The clock pins have their own buffers and `scan_mode`
gets its drivers before global routing, so both are left out. Each buffer
(`u_tile1_coef_word_38_driver` for `u_tile1/coef_word[38]`) is put in the row
next to its pin, outside the tile, and detailed placement legalizes it there.
The net from the buffer to the pin is dont-touch, so setup repair cannot take
the buffer out and hold repair pads the long net ahead of it. The buffer itself
stays free, because a dont-touch load stops `repair_design` with RSZ-3006.

On the global routes of variant `tb4`, against `tb4ref` built by the same flow
without the buffers (`PRE_RESIZE_TCL` empty), the transition at slow was:

| Tile inputs | Without buffers, max | With buffers, max |
|---|---|---|
| `coef_word` (512) | 1.08 ns | 0.11 ns |
| `coef_valid` (16) | 0.94 ns | 0.09 ns |
| `col_valid`, `rst_n`, `ring_rst_n`, `scan_en` (16) | 1.33 ns | 0.10 ns |
| `ring_in_data`, `ring_in_sync` of tiles 1 to 3 | 0.58 ns | 0.08 ns |
| `col_data` (272) | 0.37 ns | 0.15 ns |
| row and scan hops | 0.18 ns | 0.13 ns |

The flow put in 574 buffers, and 424 of them ended within 20 um of their pin
(51 um at most). Global routing had no overflow either way, with 1.2% more
wire. Both variants met setup after repair (+0.027 and +0.037 ns). Hold repair
had left tile 0's ring-clocked inputs (`scan_in[4]`, `ring_in_data`,
`ring_in_sync`) at down to -0.16 ns without the buffers, and with them hold
closed at +0.030 ns.

## Clock tree

The tree is built by strip (`clock_groups.tcl`). `clock_pre.tcl` puts every
sink of `clk` and `ring_clk` into a group by the strip it sits in, behind a root
buffer of its own, and the tree builder works below the roots only. Buffers
stand 200 um apart, and the tree must see the macros: built across them, its
branches over the SRAMs took detours of millimetres in global routing.

The clock mux (`sg13g2_mux2_2`) gets a `sg13g2_buf_16` beside it
(`clock_mux_driver`), which drives the net to the group roots. Without it
the mux drove that net as far as the first wire buffer 980 um away, 386 fF
at 1.23 ns of slew, and the mux and that buffer took 1.57 ns of every core
clock path at slow.

Each SRAM clock pin has a `sg13g2_buf_8` of its own below it
(`g_bankN_clock_driver`), between the row's leaf wire and the pin. The tree
builder reaches the eight SRAMs of a row over three leaf wires of about
1.2 mm, and with the pins on those wires the banks near the middle of the
die came up to 0.217 ns ahead of their tile's `clk` pin (closing run of `359441a`). After the tree,
`clock_srams.tcl` puts the buffers in and levels the sixteen pins with delay
cells ahead of each buffer, and then runs `clock.tcl`. After global routing
`route_srams.tcl` levels them again on the global routes before
`route_repair.tcl`. Both times every chain keeps 0.3 ns of delay below its
top cell, the latest pin's too, so that the ECO can move a pin either way
by resizing, adding or taking out the cells below the top cell
(`sram_clock.tcl`), and no leaf wire is routed again. The ECO sets each
pin against the `clk` pin of its own tile (bank b, tile b div 4).

Then (`clock.tcl`) each tile's `clk` and `ring_clk` pin gets a buffer
of its own just west of the pin (`u_tileN_clk_driver`, `sg13g2_buf_16`, and
`u_tileN_ring_clk_driver`, `sg13g2_buf_8`), so the edge at the pin is the one
the tile's views are characterized with. Before, a leaf of the tree drove the
pin over up to 30 um, and behind that slow edge the tile's latency was 1.26 ns
against the 1.0 ns of its view. Delay cells then bring the four pins of each
kind to the latest of them.

Then the groups are balanced (`clock_balance.tcl`). Every group has a chain of
delay cells between the shared net from the clock mux (or the `ring_clk` port)
and its root. All core registers meet one arrival, so the groups of the tiles'
pins and of both SRAM rows aim that much earlier by the tile's latency from its
slow view. The ring groups aim halfway between the core registers' arrival in
func and in shift, where `ring_clk` reaches them through the mux. The chain's
top cell stays where it is, and cells are added and taken out below it, since
every change on the shared net moved all the groups.

The balance is struck three times, each time on better parasitics:

| Stage | Parasitics | What changes |
|---|---|---|
| clock tree | placement estimate | cells added |
| global routing (`route_repair.tcl`) | global routes | cells added, taken out or resized |
| ECO (`eco.tcl`) | extracted | cells resized, added only where a chain is short |

The placement estimate gives long clock wires about 0.7 ns more than the routed
layout, while a group made of delay cells keeps its arrival, so a balance struck
only at the tree spread the core registers by 1.1 ns once routed.

## Repair and routing

The tree, global routing and the ECO read the top's own wire capacitance
(`wire_rc.tcl`), a least-squares fit of each net's extracted capacitance to
its routed length by layer, over the nets longer than 50 um of one routed
top. The platform's values give Metal5 0.086 fF/um, and the top's long runs
over the SRAM rows see 0.21 fF/um at the slow corner. With the platform's
values the repair at global routing took nets across an SRAM row for half
their load and left them on a `sg13g2_buf_1`, and the routed layout missed
setup by 1.2 ns (record "Release 1.0.1: the set sent again after a core
reset"). Placement keeps the platform's values.

At global routing the flow's own repair is off (`SKIP_INCREMENTAL_REPAIR`).
`route_repair.tcl` balances the clocks first and then repairs design rules and
timing, after the flow's antenna diodes are in, since diodes that came after
the last repair left 25 pins over the slew limit. `route.tcl` puts a driver on
`scan_mode` beside its port and one beside each tile's `scan_mode` pin. Case
analysis holds that net in the flow, so neither port buffering nor repair
touches it, and from the port's model driver it had 4.3 ns of slew.

The flow's constraints (`constraints/cadc_top.flow.sdc`) keep the hold check
between `clk` and `ring_clk`, edge against edge, with 0.3 ns more into the core.
In shift the mux drives the core tree from `ring_clk`, so these crossings are
paths of one clock, and repair pads them in both modes at once. The port budgets
count from the registers' mean arrival once the tree is built. The flow's
constraints time `scan_en` from the clock edge instead, with a bound of one
period and no hold, because counted from a mean arrival of 4.3 ns the bound left
its tree 2.8 ns and repair went after a static pin.

## ECO

`make cadc_top-eco` takes the variant's routed layout into a variant of its own
(`eco` for `base`, `VARIANT_eco` otherwise) and runs `eco.tcl`. It reads the
flow's constraints afresh and extracts parasitics at both corners as sign-off
scales them. It levels the tile pins, trims the clock groups by resizing their
delay cells, sets each SRAM clock pin against its tile's and puts the
`scan_mode` drivers in where they are missing. It repairs setup and hold to
0.05 ns. With the SRAMs level with their tiles, the hold time of the SRAM
inputs leaves less room than when they were clocked ahead, and at 0.03 ns
the four-lane top's third layout missed hold at three SRAM data pins by
0.008 ns at sign-off.

The router stops with DRT-1010 on a routed database once `extract_parasitics`
has run in the same session, because extraction rewrites each net's wire as one
path and a jog next to a pin end then reads as a diagonal (record "Tile views
behind the top's clock buffers, and routing on the routed tile"). So
`eco_extract.tcl` extracts the input in a session of its own, and `eco.tcl`
reads those files, repairs, and routes again only the nets it touched, with the
other wires kept. Repair takes a placement estimate for the nets it changes.
The final extraction comes after the last routing.

Hold delay cells that the flow put in on the clock balance of its estimates
can sit at the driver of a die-crossing net, where they cost setup once the
routed clocks differ. Those whose path misses setup become plain buffers
before repair, and hold repair then pads the loads that need it.
`remove_buffers` stops on GRT-0703 inside the incremental global route, so the
cells are swapped rather than removed.

A net that the ECO routes again can come back from the router round a far
channel across an SRAM row, over the limit that repair met on its estimate.
`eco_size.tcl` runs last, in a session of its own on the ECO's extraction:
it gives the driver of each signal net still over its slew or capacitance
limit the next size of the same cell and routes only that driver's nets
again. A second full round of the ECO had moved other nets the same way.

The ECO's layout is the top's final one: `make signoff` runs the stage, and
sign-off and the own checks judge its database. `make cadc_top-eco-run` runs
the ECO alone on whatever routed layout the variant holds.

## Four-lane form

`make FORM=l4` runs the same flow in variants `l4` and `l4_eco` on the
four-lane tile's views, with one more script.

Before placement repair `port_drivers.tcl` makes the buffer at the `row_sync`
pin a `sg13g2_buf_8` and then runs `tile_inputs.tcl`. On the first layout
the pin's 1.1 mm net to the take logic mid-die had a `sg13g2_buf_2` and
0.79 ns of slew, and four take registers missed setup by 0.091 ns.

The SRAM clock pins are set against their tiles' pins as in the release
(above, "Clock tree"). The scheme was first built for this form. A first try
put the buffers in during the ECO alone. Their leaf wires were then routed
again, one came back at 0.34 pF instead of 0.15 pF, and the pins ended
0.04 to 0.54 ns late (record "Four-lane top: SRAM clock pins and the early
tile views").

## Results of the first placement on the two-lane tile

These figures come from the first run of the top on the two-lane tile, which
was placed, given a clock tree over all sinks at once and taken to global
routing (record "Top at two lanes: clock tree and global route"). They show why
the tree is now built and balanced by strip, and none of them holds for the
final layout. The run table (document "Runs") gives the final layout's figures. In the
closing run of release 1.0.1 (`make signoff` on a clean clone of `b192e50`)
it has a setup slack of +0.140 ns and a hold slack of +0.063 ns, and the top
clock check finds the core registers of both levels within 0.596 ns.

Setup at slow and hold at fast, against the functional constraints, with
placement parasitics.

| Figure | Placed | Clock tree |
|---|---|---|
| cells (fill left out) | 18,345 | 20,584 |
| cell area over the free area of 1,011,752 um2 | 33.2% | 39.1% |
| worst setup slack | +0.02 ns | -0.22 ns |
| setup TNS | 0 | -0.82 ns |
| worst hold slack | -0.50 ns (ideal clocks) | -0.01 ns, TNS -0.03 ns |

| Clock arrival at slow | Min ns | Mean ns | Max ns |
|---|---|---|---|
| top core registers (3,008) | 4.16 | 4.37 | 4.67 |
| tiles' `clk` pins | 3.23 | | 3.60 |
| SRAM `A_CLK` pins | 3.59 | | 4.22 |
| ring registers (298), one delay cell | 4.11 | 4.40 | 5.30 |

With the tile's own insertion of 0.89 to 1.11 ns, the tiles' registers fell
between 4.12 and 4.71 ns, so all core registers lay within 0.59 ns. The SRAMs
were clocked 0.3 to 0.6 ns after their tile's pin, still ahead of the
registers.

The worst placed paths ran from `col_valid` through the take gates to
`u_tile0` and `u_tile3`. The tree needed about 1,400 hold buffers, nearly all
on the SRAM address and data inputs: at the fast corner the 1.6 mm of wire
behind each SRAM clock buffer does not scale with the cells, so the SRAMs
were clocked after the feeders there (hold at `A_DIN` was -1.0 ns before
repair).

Global routing did not converge with the common layer adjustments. Three
rounds of 30 iterations left overflow, and a diagnostic run of three iterations
gave 9,295 overflows, 7,315 of them at the lower SRAMs and mostly on Metal4.
About 940 nets cross the lower SRAM row, and only the channels carry them north.
With Metal2 and Metal4 not derated the same diagnostic gave 1,606, and the full
global routing ended with no overflow (2,957 mm of wire), so `route.tcl` sets
those adjustments for the top.

On the global routes, setup repair took the worst slack from -2.71 ns
(245 endpoints, most of them bank read data on its way to `u_ring_core`) to
-0.61 ns with 25 endpoints left. Hold repair then found 1,621 endpoints, the
worst -2.74 ns in the ring domain (`u_ring_ctrl.read_value`), and stalled at
-2.27 ns. The run was stopped there, before detailed routing. The ring tree
spread its registers over 1.2 ns already at placement (4.11 to 5.30 ns), from
the west strip to the `ring_out` registers in the east strip 3.8 mm away.

## Checks

| Target | What it does |
|---|---|
| `make cadc_top-check-floorplan` | `scripts/check_floorplan.py` on the placed top against `floorplan.toml`, after detailed placement |
| `make cadc_top-check-floorplan-bad` | the same check on `tests/cases/cadc_top_floorplan_bad.json`, which it must fail on its three faults |
| `make cadc_top-scan-check-bad` | the chain report on a broken chain, which it must fail |
| `make cadc_top-timing`, `-timing-cts`, `-timing-final` | setup and hold with the worst paths, placed, after the tree and on the final layout |
| `make cadc_top-picture`, `-picture-routed` | `runs/cadc_top_placed.png` and `runs/cadc_top_routed.png` |
