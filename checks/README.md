# Own checks

Sign-off proves timing, crossings and layout, but it neither starts the RTL
from an unknown state nor shifts the scan chains, and it times the top
through the tile's Liberty view. The checks here cover the rest:

| Target | What it measures |
|---|---|
| `reset-check` | no control output unknown after reset, four-state RTL simulation |
| `scan-check-tile`, `scan-check-top` | a flush through every scan chain of the stitched netlists |
| `cadc_tile-check-floorplan`, `cadc_top-check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers |
| `channel-check` | channels between the tiles at most 30 um |
| `clock-check-tile` | the tile's insertion, skew and ring tree against its core tree |
| `clock-check-top` | insertion and skew over the core registers of both levels, the ring tree in shift, the tile and SRAM clock pins |
| `hold-buffer-check` | hold buffers under 8% of the tile's cell area |
| `tm2-check` | TopMetal2 spacing (the kit's TM2.bR) |
| `flat-timing` | setup and hold with the tiles expanded from their netlist and parasitics |
| `model-check` | the tile's Liberty view against flat timing, 100 ps at each pin |
| `spef-compare` | the top's hand-off SPEF at each corner against the parasitics of its sign-off run |

No check of clock-tree slew is written: the constraints set no slew limit on
clock paths, and sign-off's clock check holds every clock pin to 150 ps at
typical. Latency and row time are the bench's figures, which sign-off judges
against the specification's goals.

The two simulations come first. Each one prints PASS or FAIL per item and ends with a verdict line, and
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
of 4 flops and the top's 302 ring flops, 318 in all.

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
arrival, as the port budgets count from the mean arrival at the registers.
The tile meets it with delay cells at its `ring_clk` pin, and the item
passes. In the closing run of release 1.0.1 (`make signoff` on a clean clone of `b192e50`)
the four `ring_clk` registers arrive at 1.292 ns, 0.082 ns after the mean of
the `clk` registers:

    PASS clock-check-tile: insertion 1.263 ns, skew 0.208 ns, ring_clk +0.082 ns from the clk mean

`tests/cases/clock_check_tile_bad.tcl` replaces the first buffer found
driving `clk` registers with `sg13g2_buf_1` and loads its net with 0.5 pF,
in the timer only. The twin target requires the insertion and the skew
items to fail.

### Hold buffer check

`hold-buffer-check` adds up the area of the final tile's hold buffers and
requires it to stay below 8% of the tile's cell area. `repair_timing` names
each buffer that it inserts for hold `hold<N>`, placed in the hierarchy of
the net it splits (`g_slot[0].u_queue/hold4884`), and logs their number
(`Inserted 19 hold buffers` in the tile's clock tree stage of the closing
run). We count the instances whose last name part is `hold` and digits. The
cell area is that of every standard cell except fillers and decaps. Delay
cells under other names are listed as well, since a hold buffer that was
renamed would show up there.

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

## Flat timing and the tile model

The top's timing sees each tile through its Liberty view
(`cadc_tile_slow.lib`, `cadc_tile_fast.lib`), which is only as good as the
abstract it was written from. Three checks time the top with the four tiles
expanded from the tile's own netlist instead. `flat-timing` judges that flat
timing itself, `model-check` compares the Liberty view with it pin by pin,
and `clock-check-top` measures the clock trees of both levels together.
They are started by `flat_check.sh` and share their sessions.

### Sessions

A session times one view in one mode at one corner, in the standalone `sta`
with four threads. OpenROAD's database keeps no hierarchy, and the flat view
needs it to read the tile's SPEF under each instance. Each session holds one
corner, because with several corners loaded the latencies of generated clocks
mix. Sessions run one after the other.

| View | Netlists | Liberty | Parasitics |
|---|---|---|---|
| flat | top and tile `6_final.v`, the four `u_tile` instances expanded | cells and SRAM of the corner | top SPEF, and the tile's SPEF once for each instance (`read_spef -path u_tileN`) |
| model | top `6_final.v` | cells, SRAM and the tile's view of the corner | top SPEF |

Both views read `constraints/cadc_top.func.sdc` or `cadc_top.shift.sdc` with
`clock_tree_built` set, so the port budgets count from the built trees, and
then propagate every clock. The slow corner is `sg13g2_stdcell_slow_1p08V_125C`
with the SRAM's `slow_1p08V_125C`, the fast corner
`sg13g2_stdcell_fast_1p32V_m40C` with the SRAM's `fast_1p32V_m55C`.

Each level's SPEF is extracted from its `6_final.odb` by OpenRCX
(`flat_extract.tcl`) with the platform's `rcx_patterns.rules`, as the flow's
final report does. Those rules hold a single model, with no corners, so one
SPEF per level serves both corners and the corner lies in the cells alone.
On the tile the extraction gives the flow's `6_final.spef` line for line,
apart from the date. A database without detailed routing stops the check.
`FLAT_TOP_SPEF` and `FLAT_TILE_SPEF` name a SPEF to use in place of the
extraction.

The flow writes `6_final.v` without the antenna diodes, but the SPEF joins
each diode's pin into the RC tree of its net. `read_spef` drops the node of
an instance that the netlist lacks, which cuts the tree there and loses the
wire beyond it. So each session puts the diodes back before it reads a SPEF
(`restore_diodes` in `flat_common.tcl`). It adds every instance of a cell
with inputs alone that the SPEF connects and the netlist lacks. In the
closing run that is 1,465 `sg13g2_antennanp` in the top and 270 in each
tile, and no driver is left partly annotated. The 597 drivers without
parasitics are the clock tree's dummy loads (`clkload*`, 73 in the top and
131 in each tile), which drive nothing. These figures are printed with every
flat-timing verdict.

The inputs are copied into `build/flat/inputs/` first, because the flow may
rewrite a level's results while we work. A session is kept, and not run
again, while the content of its inputs, its scripts and its fault stay the
same. Its files are in `build/flat/scenes/VIEW-MODE-CORNER/`:

| File | Content |
|---|---|
| `session.log` | the `sta` log |
| `summary.txt` | WNS, TNS and failing endpoints for setup and hold, annotation counts |
| `timing.rpt` | the worst paths, and the worst paths through a tile pin in full |
| `boundary.tsv` | the five worst paths through a tile pin in each path group |
| `pins.tsv` | worst setup and hold slack through every tile pin (model-check) |
| `registers.tsv`, `tiles.tsv` | clock arrivals, slow corner only (clock-check-top) |

### Flat timing

`flat-timing` runs the flat view in func and shift at both corners. Setup
counts at slow, hold at slow and fast. The log gives WNS, TNS and the number
of failing endpoints for each, and the three worst paths through a tile pin.
Any negative WNS fails the check, as it does on the globally routed top:

    FAIL flat-timing: worst setup -5.662 ns (func slow), worst hold -6.701 ns (shift slow), negative slack in: setup func slow, hold func slow, ...

On the final layout, in the closing run, it passes:

    PASS flat-timing: worst setup +0.106 ns (func slow), worst hold +0.039 ns (func fast), 4 scenes

### Model check

`model-check` takes the worst slack through each pin of each tile instance in
both views, setup at slow, hold at fast and both at typical, in func and in
shift, and requires them to agree within 0.1 ns. The difference is written as model less
flat, so a positive figure means the Liberty view is optimistic. The clock
pins and the view's `VDD` and `VSS` pins are left out.

In the model view a tile pin is a pin of a cell, and `sta` gives its slack
directly. In the flat view it is a hierarchical pin with no timing node, so
we take the worst slack of the leaf pins on the far side of it: the loads
inside the tile for an input, and the loads outside it for an output. Every
path through the pin passes one of those, and no other path does. A path
from one tile to the next counts at both pins.

Before the pins are read, each port budget is stated again against the
ideal clock edge, the same in both views (`restate_port_budgets` in
`flat_common.tcl`). The SDC states every `set_input_delay` and
`set_output_delay` against a reference pin that `at_mean_arrival` picks, the
register clock pin nearest the mean arrival. The model view does not see the
tiles' 6,572 registers, so its mean is earlier and it picks another pin, and
every port path would differ by that offset (0.21 ns on the globally routed
top) whatever the view does. The session therefore writes its constraints
with `write_sdc`, drops `-reference_pin` from each port budget, unsets the
old delays and applies the new ones. Paths from the die's input ports and to
its output ports are then compared like the others. Their slacks in this
check move by the clock's mean arrival (a `col_data` pin reads about -1.5 ns
of hold at fast in both views), so only the difference means anything here,
and sign-off judges the budgets themselves. Each session logs the
count, in func:

    port budgets restated on 505 ports, 12 inputs and 8 outputs cut

Ports that carry no clock budget but a `set_max_delay -ignore_clock_latency`
bound are still cut. Those are `rst_n`, `ring_rst_n`, `scan_in` and
`scan_out` in func, and `col_*`, `row_*`, `pix_*`, `rst_n` and `ring_rst_n`
in shift. A view's check values already include the tile's own clock
latency, which such a bound leaves out of the flat view, so the two views
cannot agree on those paths. `scan_mode` and `scan_en` are constants under
case analysis. A pin that no timed path reaches in either view is counted as
untimed and not compared. A pin that is timed in one view only, or found in
one view only, cannot be matched and fails the check.

The log gives the spread of the differences per mode and check, then every
pin over the limit with its two slacks:

    u_tile1/coef_word[36]            setup func slow     -5.662   -4.095   +1.567

On the final layout the check passes. The figures come from run `flat_s20`,
on the same databases, netlists and views as the closing run:

    PASS model-check: 1869 pins compared in 13828 checks, worst difference +0.088 ns at u_tile2/col_data[30] (setup func slow), limit 0.100 ns

| Check | Pins compared | Untimed in both views | Median ns | Range ns |
|---|---|---|---|---|
| setup func slow | 1,860 | 60 | +0.041 | -0.019 to +0.088 |
| hold func fast | 1,860 | 60 | -0.012 | -0.042 to +0.025 |
| setup func typ | 1,860 | 60 | +0.024 | -0.013 to +0.055 |
| hold func typ | 1,860 | 60 | -0.021 | -0.039 to +0.030 |
| setup shift slow | 1,597 | 323 | +0.027 | -0.019 to +0.076 |
| hold shift fast | 1,597 | 323 | -0.011 | -0.042 to +0.025 |
| setup shift typ | 1,597 | 323 | +0.018 | -0.013 to +0.045 |
| hold shift typ | 1,597 | 323 | -0.017 | -0.039 to +0.030 |

The typical scenes were added after the first `flat_s20` pass, which ran
slow and fast alone (6,914 checks, the same figures).

The 272 `col_data` pins are compared now, at +0.032 to +0.088 ns for setup
in func at slow. The pins left untimed in func are these:

| Pins | Count | Reason |
|---|---|---|
| `rst_n`, `ring_rst_n` of each tile | 8 | bound by a maximum delay that ignores clock latency |
| `scan_mode`, `scan_en` of each tile | 8 | constants |
| `scan_in[4:0]` of `u_tile0` | 5 | fed from the `scan_in` ports, cut in func |
| `scan_out[3:0]` of `u_tile3` | 4 | drive the `scan_out` ports, cut in func |
| `pix_valid` of `u_tile1` to `u_tile3` | 3 | left unconnected by the top |
| `row_out_*` of `u_tile3` | 32 | left unconnected by the top |

In shift the scan pins are timed, and the 272 `col_data` pins, which only
the `col_*` ports reach, are untimed instead.

The closing run itself ran the check before this change, with every port
path cut. It compared 1,588 pins and left 332 untimed, `col_data` among
them, with the worst difference +0.076 ns at `u_tile1/coef_word[37]`.

On the globally routed top, with the tile's layout of that time and the
port paths cut, the check failed. Of the 1,588 pins compared for setup in
func, 670 agreed within the limit, 691 were 0.1 to 0.3 ns optimistic in the
view, 116 more optimistic than that and 111 pessimistic. A large part of the
optimism was the clock edge. The view's arcs were single values, written
with an ideal edge at `clk`, while the top delivered a slow one there
(0.72 ns at `u_tile0`), and the tile's first clock buffer turned that into
about 0.2 ns of extra insertion. The largest differences were at `coef_word`
pins whose top nets had not been repaired yet. For hold at fast, 945 pins
agreed and 588 were pessimistic in the view by up to 0.37 ns, for a reason
that was not traced then.

### Top clock check

`clock-check-top` reads the clock arrivals of the flat sessions at slow. The
figure for a pin is its late rising arrival, as `clock-check-tile` takes it,
so it holds the delay of the driver model on the port (`sg13g2_buf_8` on
`clk`) and the late derate of 1.05. The log gives the arrival at the port's
first load (0.009 ns in the closing run). The core registers are those that
`clk` reaches in func, in the top and in all four tiles. The ring registers
are those that only `ring_clk` reaches, since `all_registers` follows
`ring_clk` through the clock mux whatever `scan_mode` holds. The SRAMs are
not counted as registers.

| Item | Figure | Limit |
|---|---|---|
| clk insertion | latest arrival at a core register, func | 5.1 ns |
| core skew | latest less earliest arrival over the core registers, func | 0.7 ns |
| ring tree | mean arrival of the ring registers less that of the core registers, shift, either sign | 0.5 ns |
| tile `clk` pins | latest less earliest arrival at the four tiles' `clk` pins, func | 0.15 ns |
| tile `ring_clk` pins | latest less earliest arrival at the four tiles' `ring_clk` pins, func | 0.5 ns |
| SRAM clock pins | largest offset of an SRAM's `A_CLK` from its tile's `clk` pin, func, either sign | 0.15 ns |

Each SRAM is set against its own tile (banks 4N to 4N+3 with `u_tileN`), and
the log prints every offset with the spread over all sixteen. A tile's pin
has no timing node, and its arrival is taken as the earliest at the leaf
pins behind it. The log names the latest and the earliest core register with
the buffer that drives its clock.

In the closing run of release 1.0.1 (`make signoff` on a clean clone of
`b192e50`) every item passes:

| Item | Closing run |
|---|---|
| clk insertion | 4.522 ns |
| core skew | 0.596 ns over 9,698 core registers (3.926 to 4.522 ns) |
| ring tree | 0.111 ns |
| tile `clk` pins | 0.064 ns |
| tile `ring_clk` pins | 0.098 ns |
| SRAM clock pins | 0.068 ns, from -0.068 to +0.048 ns after the tile's pin |

On the globally routed top the first three items failed. The latest core
register (`pix_relay_data[91]`) saw `clk` at 9.17 ns and the earliest at
4.24 ns, while the tiles' registers lay between 4.63 and 5.18 ns. In shift
the core registers' mean arrival was 3.41 ns later than the ring registers',
because `ring_clk` passed 29 delay buffers of the tree
(`delaybuf_34_ring_clk` on) before it reached the clock mux. The SRAMs saw
their clock 0.24 to 0.65 ns after their tile's pin.

### Faults

Each fault is a Tcl file that the flat sessions source once the constraints
are read. The model view never sees it. Each twin target writes under
`build/flat/bad/` and passes only when its check fails on that fault.

| Fault | Target | Expected result |
|---|---|---|
| `tests/cases/flat_timing_bad.tcl` sets the `clk` period to 3.571 ns, twice the rate, in func at slow alone | `flat-timing-bad` | `setup func slow` among the failing items |
| `tests/cases/model_check_bad.tcl` sets a net delay of 1 ns from the top's driver into `u_tile2/coef_word[40]` (a bank register) and into `u_tile1/col_data[5]` (a port buffer), in func at slow, fast and typical | `model-check-bad` | both pins listed over the limit with a positive setup and a negative hold difference |
| `tests/cases/clock_check_top_bad.tcl` makes the first buffer (by register name) that drives top `clk` registers a `sg13g2_buf_1` and loads its net with 0.5 pF, in func | `clock-check-top-bad` | insertion and skew over the limit, and the latest core register behind that buffer |
| `tests/cases/clock_check_top_bad_pins.tcl` makes the driver of `u_tile3/clk` a `sg13g2_buf_1`, in func | `clock-check-top-bad`, in a second session | the spread of the tile `clk` pins over the limit |

### Running the flat checks

| Target | Time |
|---|---|
| `flat-timing` | about 18 minutes on the final layout, four flat sessions of 4 to 5 minutes |
| `model-check` | six model sessions of 1.5 to 2 minutes, and two flat sessions at typical, once the others are kept (12 minutes in `flat_s20`) |
| `clock-check-top` | seconds once the slow flat sessions are kept |
| `flat-timing-bad`, `model-check-bad`, `clock-check-top-bad` | 5 to 15 minutes each on the final layout |
| `flat-checks` | all six |

The databases and netlists default to each level's `6_final` and the views
to the tile's results folder. `FLAT_TOP_DB`, `FLAT_TOP_V`, `FLAT_TILE_DB`,
`FLAT_TILE_V`, `FLAT_TILE_VIEWS` and `FLAT_OUT` override them. For example,
the top's globally routed database can be timed with a netlist and a SPEF
written from it by `write_verilog` and `estimate_parasitics -global_routing
-spef_file`:

    make flat-timing FLAT_TOP_V=top_grt.v FLAT_TOP_SPEF=top_grt.spef

The exit codes are those of the other checks (0 pass, 1 fail, 2 cannot run).
A missing input, an extraction or session that stops, a file of a session
that is missing or that cannot be read, and a log without exactly one verdict
line all end in 2.

### Limits of the flat checks

- The parasitics are typical at every corner, for both levels.
- Port paths bound by a maximum delay that ignores clock latency are cut.
  Pins that only such paths reach, constant pins and outputs that the top
  leaves unconnected get no comparison (60 in func and 323 in shift on the
  final layout). The top's own sign-off times the cut paths with the tile's
  view.
- The tile's view is written from the flow's constraints
  (`cadc_tile.flow.sdc`), with `scan_en` free. In shift it is compared all
  the same, since the top's sign-off uses it in both modes.
- No crosstalk is computed. Coupling capacitance is grounded, as `sta`
  reads it by default.

## SPEF views against sign-off

The hand-off views hold the top's SPEF at slow, typ and fast
(`build/views/cadc_top/cadc_top_CORNER.spef`), extracted by the flow in one
session a corner. Sign-off extracts its own from the same database.
`spef-compare` (`spef_compare.py`) compares each view value for value with
the parasitics of the top's sign-off run at that corner
(`build/signoff/cadc_top/parasitics/*.spef`). The two scale the corner
differently. The views scale the capacitance values
(x1.12 at slow, x0.88 at fast), while sign-off scales `C_UNIT`, so each value
is first multiplied by the `C_UNIT` or `R_UNIT` that its own file states.
The `*DATE` line is skipped.

A value fails when it differs by more than 1e-4 relative. Capacitances less
than 1e-6 pF apart count as rounding. Any difference of form also fails: a
name, a node, or a line that the other file does not have in the same
place. The log gives the counts, the worst difference of each kind with its
net, and up to 20 differences. `make signoff` runs the check after both
sign-off runs.

Run on the closing run's views and sign-off parasitics, it passes at all
three corners:

| Corner | Nets | Capacitances | Resistances | Worst capacitance difference | Worst resistance difference |
|---|---|---|---|---|---|
| slow | 23,281 | 547,975 | 114,615 | 9.2e-6 | 0 |
| typ | 23,281 | 547,975 | 114,615 | 0 | 0 |
| fast | 23,281 | 547,975 | 114,615 | 9.2e-6 | 0 |

The differences at slow and fast are rounding in the last digit, and typ is
identical.

`spef-compare-bad` feeds the fast view against the slow corner's parasitics,
where every capacitance is 21% apart, and passes only when the check fails:

    FAIL spef-compare fast: 20+ differences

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

`spef-compare` needs the hand-off views (`make views`) and the top's sign-off
run, and takes 7 to 9 s a corner. `spef-compare-bad` runs one corner and
writes its log to `build/checks/`. `SPEF_VIEWS` and `SPEF_SIGNOFF` name other
folders. Neither is part of `checks`.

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
