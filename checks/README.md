# Reset and scan flush checks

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
