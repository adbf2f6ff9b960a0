# Own checks

Sign-off proves timing, crossings and layout, but it neither starts the RTL
from an unknown state nor shifts the scan chains. These two simulations do
that. Each one prints PASS or FAIL per item and ends with a verdict line, and
each has a twin target that feeds it a deliberate fault and passes only when
the check fails on exactly that fault.

## Reset check

The reset check runs the RTL of `cadc_top` in Icarus Verilog with every
register at X. It uses all of `rtl/*.sv`, the kit's SRAM model with
`FUNCTIONAL` defined, and our own models of `sg13g2_slgcp_1` and
`sg13g2_mux2_2` (`cells/`), the two kit cells that the RTL instantiates.
Icarus reads the kit's cell file only with warnings about its timing paths,
and plain models keep the check at RTL level. All inputs are held at 0,
`scan_mode` and `scan_en` included.

Both resets start unknown and fall at 1 ns, before the first edge of either
clock. Each is held for its least length of 4 cycles of its own clock and is
released between two edges, so `rst_n` rises at 29.6 ns and `ring_rst_n`
at 201 ns. The run lasts 1,200 core cycles (8.57 us). That is long enough
for the 512 write slots of bank initialization and for the default set to
reach the core, and the check requires `core_ready` to be high at the end. A
design that never left reset would otherwise pass.

Outputs are read at every falling edge of their own clock. In a zero-delay
simulation that is the value that the next rising edge takes.

| Output | Clock | Rule |
|---|---|---|
| `pix_valid` | `clk` | known and low |
| `pix_data` | `clk` | known and zero |
| `ring_out_sync`, `ring_out_data` | `ring_clk` | known and low, since the ring is idle |
| `scan_out` | `ring_clk` | known |

The rules hold from reset assertion on, except in a settling window of three
edges of the output's clock after each release. Each reset synchronizer has
two stages, so the synchronized reset rises at the second edge after the
release. We add one edge for a first stage that resolves late, so the check
does not depend on which side of an edge the release falls.

Icarus 13 refuses the feeder's assignment of a conditional between two enum
constants (`state <= row_granted ? STATE_ROW : STATE_IDLE`) without a cast.
The check therefore runs on a copy of the RTL in `build/checks/reset/rtl/`
that has the cast added. Nothing else is changed.

The fault in `tests/cases/reset_check_bad.patch` removes the reset of
`delay_sync` in the ring controller. The marker then leaves the block as X
for eight `ring_clk` cycles after the ring reset, and `reset-check-bad`
requires failures on `ring_out_sync` and on nothing else.

## Scan flush

The scan flush simulates the stitched netlist of each level in Verilator.
The netlist is written with `write_verilog` from a copy of the level's newest
stage database, from `3_3_place_gp.odb`, where the chains are stitched, to
`6_final.odb`. `SCAN_TILE_DB` and `SCAN_TOP_DB` override the choice. The cell models come from Yosys `read_liberty` on the typical
Liberty file. Yosys leaves out the scan clock gate, which has no function in
Liberty, so `cells/sg13g2_slgcp_1.v` is added. Verilator schedules derived
clocks before the flops that they trigger, so a flop behind the clock tree
does not lose a bit the way it does in Icarus with the kit's zero-delay
models.

The bench holds `scan_mode`, `scan_en` and both resets high and shifts on
`ring_clk` (50 ns). At the tile level `clk` and `ring_clk` are driven by the
same clock, as the top's clock mux does in shift. At the top `clk` keeps
running at 140 MHz, so a mux that stayed on `clk` would break the chains.
Every chain gets its own pattern of 128 bits:

| Bits | Content |
|---|---|
| 0 to 31 | a walking one in zeros |
| 32 to 63 | a walking zero in ones |
| 64 to 95 | 0101 |
| 96 to 127 | pseudo-random, seeded by the chain index |

A chain passes when its `scan_out` shows its own pattern delayed by exactly
its length, until the end of the run. For a failing chain the log gives the
delay at which the pattern does appear, or says that it never does. The
seeded part makes a chain that runs on in another one fail.

The expected lengths come from the chain lists that the flow writes into
each level's reports folder (`scan_chains.txt`, and for the top
`scan_tile_hops.txt`). `scan_lengths.py` checks that each header agrees with
the flops listed under it and that no flop is listed twice. Chains 0 to 3
and 7 of the top run through all four tiles, so their lengths add up from
the hops and the tile's list. For example, chain 7 is four tile ring chains
of 4 flops and the top's 298 ring flops, 314 in all.

| Fault | Target | Expected result |
|---|---|---|
| `tests/cases/scan_check_tile_bad.tcl` swaps the scan inputs of the 100th flop of chain 1 and the 200th flop of chain 2 in a copy of the tile database | `scan-check-tile-bad` | chains 1 and 2 never show their pattern, the others pass |
| `tests/cases/scan_check_top_bad.py` leaves the 500th flop of chain 5 out of the top's list | `scan-check-top-bad` | chain 5 shows its pattern one cycle later than the list says, the others pass |

## Layout checks

Four more checks read the layout for rules of the plan that sign-off does
not hold. Each is an OpenROAD Tcl script (`channel_check.tcl`,
`clock_check_tile.tcl`, `hold_buffer_check.tcl`, `tm2_check.tcl`) started by
`layout_check.sh`. The wrapper copies the inputs into the check's own folder,
since the flow may rewrite a database during the run, and calls OpenROAD with
two threads and a time-out of 20 minutes. A script prints its figures and
then one verdict line, `PASS name: ...` or `FAIL name: ...`. A Tcl error, a
missing input, a time-out or a log with no verdict line (or with two) ends
in exit 2. Each limit is set once, at the head of its script.

The bad inputs of the first three checks are Tcl files that the script
sources once it has read its inputs, and the TopMetal2 check reads a small
DEF in place of the top. Each twin target passes only when the check fails
on the fault that was put in.

### Channel check

`channel-check` measures the three channels between `u_tile0` to `u_tile3`
in the top. A channel is the gap between the east edge of one tile's
instance box and the west edge of the next, and it must be at most 30 um.
The top is read at its newest stage from `3_place.odb` on
(`LAYOUT_TOP_DB` overrides). A tile that is missing, unplaced or out of
order stops the check with exit 2.

The floorplan rounds the channel down to whole sites, so the committed
geometry gives 29.76 um. A top placed before that rounding has 30.24 um
channels and fails:

    FAIL channel-check: widest channel 30.24 um (u_tile0 to u_tile1), limit 30.00 um, 3 of 3 channels over

`tests/cases/channel_check_bad.tcl` releases `u_tile3` from its fixed
placement and moves it to 40 um east of `u_tile2`. The twin target requires
the verdict to name that channel at 40.00 um, which does not depend on what
the top's own channels are.

### Tile clock check

`clock-check-tile` times the final tile (`6_final.odb`, `6_final.sdc` and
`6_final.spef`) with the slow Liberty file
(`sg13g2_stdcell_slow_1p08V_125C.lib`) and propagated clocks. The
parasitics are the flow's extraction at typical RC, so the corner is in the
cells only. The figure for each register is the late rising arrival at its
clock pin, taken from the tile's clock pin, with the late derate of 1.05
from the constraints.

| Item | Figure | Limit |
|---|---|---|
| clk insertion | latest arrival at a `clk` register | 1.6 ns |
| clk skew | latest less earliest arrival at the `clk` registers | 0.5 ns |
| ring tree | mean `ring_clk` arrival less mean `clk` arrival, either sign | 0.5 ns |

Skew is the spread over every `clk` register, not only over pairs that
share a path, so it is never below the figure of `report_clock_skew`.
The ring item asks for the ring tree to be built to the core tree's
arrival, as the port budgets count from the mean arrival at the registers. The tile's four `ring_clk` registers arrive about 0.98 ns
ahead of the mean of the core registers, so the check fails on that item
until the ring tree is given the core's insertion.

`tests/cases/clock_check_tile_bad.tcl` replaces the first buffer found
driving `clk` registers with `sg13g2_buf_1` and loads its net with 0.5 pF,
in the timer only. The twin target requires the insertion and the skew
items to fail.

### Hold buffer check

`hold-buffer-check` adds up the area of the final tile's hold buffers and
requires it to stay below 8% of the tile's cell area. `repair_timing`
names each buffer that it inserts for hold `hold<N>`, placed in the
hierarchy of the net it splits (`g_slot[0].u_queue/hold4884`), and logs
their number (`Inserted 4 hold buffers` in the tile's clock tree stage). We
count the instances whose last name part is `hold` and digits. The cell
area is that of every standard cell except fillers and decaps. Delay cells
under other names are listed as well, since a hold buffer that was renamed
would show up there.

`tests/cases/hold_buffer_check_bad.tcl` adds 1,500 unplaced
`sg13g2_dlygate4sd3_1` instances named `hold900000` on. That is about
24,500 um2, and the twin target requires a failure with at least 1,500
buffers counted.

Resizing for hold is not counted, and neither is a buffer that the
resizer inserts for setup and that also mends hold.

### TopMetal2 check

`tm2-check` applies rule TM2.bR of the SG13G2 Process Design Rules
(section 5.25, TopMetal2) to the top's grid: where a TopMetal2 line wider
than 5 um runs beside another line for more than 50 um, the two must be at
least 5 um apart. The kit's deck runs it only as a recommended rule. The top
is read at its newest stage from `2_floorplan.odb` on (`GRID_TOP_DB`
overrides).

Every TopMetal2 shape in the special wiring of every net is taken, the core
ring and the straps included. A line can be stored in pieces, so pieces of
one net with the same cross extent that touch are joined first. For each
pair of lines whose projections overlap, the run is the overlap and the
spacing is the gap across it. Diagonal neighbours have no run. The script
prints the widest line and the closest pair that runs side by side for more
than 50 um, whatever their width, and fails each such pair that is closer
than 5 um and has a line wider than 5 um. A database without TopMetal2
shapes cannot be checked and gives exit 2.

`tests/cases/tm2_check_bad.def` holds two 10 um stripes, `VDD` and `VSS`,
4 um apart over 180 um. The `VSS` stripe is stored in pieces of 40 um or
less, so it fails only once the pieces are joined. The DEF is read with
the platform's technology LEF, and the twin target requires exactly this
pair to fail.

Supply pins and the shapes inside the tiles and SRAMs are not read. The
tile's and the SRAM's LEF stop at Metal5 and Metal4, so neither holds
TopMetal2.

## Running

The Makefile includes `rules.mk`. The scan targets need the levels taken at
least to global placement (`make cadc_tile-gp`, and `cadc_top-gp` for the
top), and they do not start the flow themselves.

| Target | Time |
|---|---|
| `reset-check`, `reset-check-bad` | about 3 s each |
| `scan-check-tile`, `scan-check-tile-bad` | about 40 s each, almost all of it the Verilator build |
| `scan-check-top` | about 2.5 minutes, with the build |
| `scan-check-top-bad` | seconds once the top's model is built, as it shares it |
| `checks` | all of the above |

Verilator builds with two jobs. The model is built again only when a netlist,
the bench or a flag changes. Everything is written under `build/checks/`. A
script exits with 0 on a pass, 1 when the check fails and 2 when it cannot
run (a missing database, a tool that stops, a log without a verdict). A
target fails in the last two cases.

The layout checks run in OpenROAD with two threads and write to
`build/checks/layout/` (`LAYOUT_CHECKS_OUT` overrides). The channel check
needs the top placed, the TopMetal2 check needs its floorplan and the tile
checks need the tile's final database. Each takes a few seconds, the
clock check about 7 s. `layout-checks` runs all eight targets.

## Not covered

- The reset check tests one reset order (both asserted together, each
  released after its least length) with idle inputs. Resets during traffic
  are covered by the bench (`+test=core_reset`, `ring_reset` and
  `both_resets`).
- X-propagation in Icarus is optimistic at an `if` on an unknown condition,
  so an X that the RTL hides that way is not found. Gate-level X is not run.
- The flush runs without delays. Hold on the shift paths is judged by
  sign-off's timing in shift mode.
- Capture is not tested, since `scan_en` stays high. Neither are the
  functional paths of the scan flops.
- The flush proves the length of each chain and that no two chains cross.
  It does not prove that the flops appear in the order that the list gives.
