# Indravati-CPR

Indravati-CPR is the carrier-recovery block of a cable demodulator. It takes
equalized 1024- or 4096-QAM symbols, two per clock at 1.0625 GHz, derotates
them with a second-order decision-directed PLL, and removes the residual phase
noise with a blind phase search over 32 test phases in 16 hardened tiles. It
is built in ASAP7: a top level `cpr_top` with sixteen `cpr_tile` instances.
The specification is [doc/spec.rst](doc/spec.rst), the port and register
behaviour [doc/interface.rst](doc/interface.rst), and the notes for placing
the block in a chip [doc/integration.rst](doc/integration.rst).

<img src="doc/img/cpr_top_routed.png" alt="cpr_top, routed (release build signoff-5)" width="480">

**Release 1.1 (commit 1b62712): both levels are signed off.** `make
signoff` from a clean clone of commit 8314e22 with an empty `build/` (run
signoff-5) passed 17 of its 18 parts: the rebuild of release 1.0, both flows,
the tile's sign-off (SIGNOFF PASS, the lock compared) and every one of the
project's own checks. The top's sign-off passed 30 checks and failed only its
record check: the recorded figures were older than the 1.1 layout (setup
+36.2 ps and 4,183.1 um2 recorded, +14.9 ps and 4,279.3 um2 read). Commit
1b62712 renews the record on both levels from those layouts and changes
nothing the flow reads. `signoff run --release` at 1b62712 on the layouts of
signoff-5 gave SIGNOFF PASS on the tile (29 checks) and on the top (31
checks), the lock compared (run release-2,
[runs/release_1_1.rst](runs/release_1_1.rst)). `make handoff` wrote the views
of both levels, and both hand-off checks pass: the hand-off SDC in a plain
timer equals sign-off, and every Liberty model of both levels agrees with flat
timing within 3 ps at SS, TT and FF (run handoff-5). Release 1.1 is a
base-layer revision of release 1.0 (commit 2ae5f36); the changes and their
reasons are listed under "Changes since 1.0". Release 1.0 still builds from
its commit: `make base-1.0` rebuilt it in signoff-5, byte for byte, and it is
the start of sign-off's `[frozen]` check.

## Targets and results

Every figure comes from the release build of 1.1: `make signoff` from a clean
clone of commit 8314e22 with an empty `build/` (run signoff-5, record
[runs/release_1_1.rst](runs/release_1_1.rst)), unless its row names another
run. The release 1.0 figure (run signoff-4, commit f1f65ae,
[runs/release_1.rst](runs/release_1.rst)) stands beside each one that moved.
The RTL is that of commit 83d93cb (frozen). Run records are in
[runs/](runs/), the run table in [runs/runs.csv](runs/runs.csv), excerpts of
the sign-off reports and the worst paths in
[signoff/reports/](signoff/reports/).

| target | requirement | 1.1 (signoff-5) | 1.0 (signoff-4), where it moved |
|---|---|---|---|
| core clock, setup at SS | 941 ps | tile +34.3 ps, top +14.9 ps, flat +14.3 ps | tile +46.9, top +50.3, flat +40.6 ps |
| hold at FF | met | tile +6.8 ps, top +9.9 ps, flat +8.6 ps | tile +9.6, top +10.0, flat +9.5 ps |
| scan shift mode (100 MHz) | met | top setup +524.1 ps, flat setup +514.8 ps, hold as above | top +500.2, flat +497.0 ps |
| APB clock | 100 MHz, asynchronous | crossings bounded to 941 ps; crossings check passes | |
| throughput | 2 symbols per cycle | 2.0 (RTL bench and gate simulation of the routed top) | |
| PLL loop latency | at most 20 cycles | 15 (bench `latency`) | |
| cycle slips | 0 over the workload | 0 on the RTL; 0 on the synthesised and routed top netlists (the tiles as RTL) from four starts each (sign-off's gate simulation); 0 on the routed netlists of the whole block, all 16 tiles in gates, from five starts (`make gatesim-workload`, run gatesim-2 on signoff-5's netlists); the model's true count 0 | |
| tile outline | square, 58 % starting utilization, M1 to M5 | 65.6 um square, 57.9 % at start (the logic, spares aside; the spares add 19.6 um2, 0.5 % of the core), 63.2 % routed | 63.2 % routed |
| top outline | at most 1.2:1; goal 118,800 um2 | 371.5 x 319.7 um, 1.16:1, 118,768 um2 | |
| plain channels | at most 12 um | 11.96 um | |
| clock insertion from the corner pin | at most 590 ps | 538.2 ps at SS | 525.5 ps |
| clock skew across the hierarchy | at most 100 ps | 62.4 ps at SS, 32.9 ps at FF | 62.9, 61.7 ps |
| SLVT share | at most 32 % | tile 10.1 %, top 21.0 %, whole 11.3 % | 9.1, 25.2, 10.9 % |
| static IR drop | 3 % per rail; top 2 %, tile 1 % | tile 0.95 % VDD, 0.90 % VSS; top 1.66 % VDD, 1.89 % VSS at the tile pins; summed 2.61 % and 2.78 % | tile 1.00/0.87 %, top 1.66/1.88 %, sum 2.66/2.75 % |
| DRC | no class beyond a stock block's | tile 0, top 0 judged markers (244 of 1,216 windows); V4 pairs under 33 nm at the tiles' pins 0 (own check on the whole GDS of signoff-5) | |
| tile port budgets | met alone and flat | tile sign-off met; flat: every path and every port group met on both sides (worst: top side setup +5.3 ps, tile side setup +16.1 ps, top side hold +15.1 ps, tile side hold +7.0 ps) | top side setup +22.6, tile side setup +17.1, top side hold +17.1, tile side hold +6.3 ps |
| power at TT | (figure) | 221.00 mW, 203.84 mW of it in the tiles (12.74 mW each) | 220.27 mW (12.71 each) |
| size | about 434,000 placed cells (estimate) | 277,238 with 16 tiles (tile 15,356, top 31,542), spare cells included | 272,319 (15,114, 30,495) |
| coverage | 90 % lines and branches | tile 100 %, top 100 % | |
| mutants | 26 of 30, 14 of 20 control | tile 30 of 30 and 20 of 20; top 27 of 30 and 20 of 20; the 3 survivors change no output (one proved, two judged on proved properties, `make formal`) | tile 30/30 and 20/20, top 27/30 and 20/20 |
| hand-off models (release 1.1) | every port and clock tree arc within 3 ps of flat timing | both levels pass at SS, TT and FF: worst 0.97 ps (tile), 1.89 ps (top) (handoff-5) | top's s_axis and scan_in inputs up to 20.1 ps off, hold 18.8 ps optimistic (handoff-4) |
| input's first cell at its pin (release 1.1) | about 20 um | every data input drives one cell, the farthest 1.84 um from its pin; the clock trees' first stages 5.1 um (`clk`) and 1.0 um (`pclk`) (`make port-reach`) | `s_axis_tdata[37]` 155 um |
| spare cells (release 1.1) | 1 to 2 % of each level's cells | tile 180 cells (1.2 %), top 328 (1.0 %); specification, "Spare cells" | none |

Size. The tile came out at about half the plan's 26,000 cells, because its
multiplies are Booth coded with carry-save products and its window sums are
running sums over a delay line. Sixteen tiles, the most the requirements
allow, come nearest to 434,000, so `N_TILES` is 16 and the planned size is
corrected to about 277,000 placed cells (specification, "Size"). Nothing is
padded.

The setup margins moved most: the top's from +50.3 to +14.9 ps. The top is
laid out again from 1.0's global placement with the input buffers at the
pins, the spare cells and the scan-input repeaters. Its worst path runs from
`u_loop.freq_word[6]` to `u_slip.freq_average[30]` through 24 cells (841 ps
of cell delay, 5 ps of wire), and its capture clock arrives 74 ps before its
launch clock; a later clock leaf for those registers is what would be tried
next. Across the trial builds of the 1.1 flow the top's worst setup read
between +8.4 and +38.1 ps in the flow's own report. The worst paths of each
level and of flat timing are in `signoff/reports/*/worst_paths_1_1.txt`.

## What is closed and what is open

The figures of this section are of the layouts of commit 8314e22, released
as commit 1b62712 (runs signoff-5, handoff-5 and release-2).

Closed:

* RTL of both levels, frozen at commit 83d93cb (tile RTL unchanged since
  b64472f). Later RTL changes need a reason from a report, a review finding
  or a failing test, named in the commit message.
* Sign-off of both levels: SIGNOFF PASS for the tile and the top in `signoff
  run --release` with the lock compared; in `make signoff` from an empty
  build the tile passed whole and the top every check but the record, which
  commit 1b62712 renews. Among the checks: `[frozen]` against the rebuilt 1.0
  layouts (the tile: ports, logic, pins, pin order and outline; the top:
  ports, pins, pin order and outline), DRC, routing, static drop, LVS,
  equivalence, gate simulation, crossings, slack in both modes at every
  corner, clocks, electrical rules, coverage, mutants and the record.
* Every project check of `make signoff`: the 1.0 rebuild and its scan order,
  flat timing and the tile port table (both sides of every budget met), the
  worst-path excerpts, clock insertion and skew across the hierarchy, the IR
  sum, the chain flush of both levels, the four-state check, the tile's own
  checks, utilization, floorplan, port reach, the comparison with 1.0
  (`make frozen-compare`: ports, registers and every chain's order), cell and
  Vt counts.
* The hand-off views of both levels (handoff-5): GDS, LEF, Liberty at SS, TT
  and FF, netlist, SPEF, the SDC of each level, mode and corner, and the tile's
  pin order. The hand-off SDC in a plain timer equals sign-off within
  0.83 ps, and every Liberty model of both levels agrees with flat
  timing within 3 ps at every corner (the top's input models were release
  1.0's open item; each input's buffer now stands at its pin).
* Spare cells in both levels (specification, "Spare cells"; where they stand:
  [doc/handoff.rst](doc/handoff.rst), "Spare cells").
* The three surviving top mutants change no output: bit 7 of the slip
  detector's re-arm compare is proved equivalent; the core reset's clear of
  `switch_delay` and the inverted clock of one tile's shadow clock gate are
  judged from the RTL on two proved properties of the configuration
  sequencer (`make formal`, reference model notes, "Sign-off of the bench").
* Every design-review finding and second-review case has its test or run
  (`doc/design_review.rst`).
* CI: `.ci/run` from a clean clone with an empty `HOME` passed in 1037 s
  (run ci-4, commit 8314e22).

Open:

* The top's `[frozen]` check leaves out the logic item: the top is laid out
  again from 1.0's synthesized netlist and global placement, and its repairs
  rebuild gate cones (remap cells) differently from 1.0's, so the two netlists
  differ by more than buffers and sizes, although sign-off's equivalence
  check proves each equal to the same synthesized netlist. `make
  frozen-compare` stands in (ports, registers by name and kind, every chain's
  order). The tile's `[frozen]` check keeps the logic item and passes.
* The setup margins are smaller than 1.0's (table above), and they moved by up
  to 30 ps between trial builds of the 1.1 flow for small layout changes.

Known limits, found by the model or the checks and listed so that nobody
relies on them:

* The slip detector follows the recovered phase, the true count the carrier.
  In 3 of 32 stress seeds they differ (detector/true): 0/1 at `--snr 28
  --lead 1500 --noisy 6000 --tail 4000` seed 4, 6/3 and 3/2 at `--snr 29
  --lead 1000 --noisy 7000 --tail 3800` seeds 3 and 14 (`model/loopcheck.py
  stress`). The stress run's seed was picked from that table (`doc/model.rst`,
  "Slips").
* Releasing `CTRL.int_clear` at a loop frequency above pi/4 per pair counts
  one slip, and a frequency word near pi per pair averages toward zero in the
  tracker.
* The top's `scan_in` ports feed the tiles with no register, which is why the
  tile keeps 75 % of the period for them.
* Mutant 16 (one tile's shadow clock gate on the inverted clock) shows with
  `scan_en` high, where every clock gate is open; the bench never raises
  `scan_en`, which is low in functional operation. Mutants 14 and 16 are
  judged on proved properties, not proved whole.
* Sign-off's deck reads 244 of the top's 1,216 windows a run; the project's
  own `scripts/check_pin_cuts.py` measures V4 spacing at every tile pin of
  the whole die.

## Changes since 1.0

Release 1.1 is a base-layer revision of release 1.0 (commit 2ae5f36). The RTL
(commit 83d93cb), function, ports, pin places, outline and the tile's pin order
are unchanged; sign-off's `[frozen]` check compares both levels with the 1.0
layouts, which `make base-1.0` rebuilds from their commit.

| change | reason |
|---|---|
| Every data input of the top drives one buffer at its pin, fixed and dont_touch, with the net between them held (`flow/top/5_ports.tcl`); the `s_axis_*` buffers stand on 73 new rows in the west margin beside the middle channel | The top's Liberty model lumps the net at a pin onto the parent's driver. In 1.0 the `s_axis_*` buffers stood at the spine, up to 155 um from their pins, and the model was up to 18.8 ps optimistic in hold there (handoff-4). |
| `pclk`'s tree root is moved beside its pin after the tree is built | The tree builder put it 73 um from the pin in one build; the model counts the net at the pin the same way. |
| Outputs keep their drivers in the spine; the port check holds them within 175 um | Their models, transitions and budgets held there in 1.0 (within 1 ps); rows in the east margin would have widened the rows' extent beyond 1.0's. |
| Spare cells: 12 clusters (180 cells) in the tile, 22 clusters (328 cells) in the top (`flow/spares.tcl`; specification, "Spare cells") | Cells for later metal-only changes. |
| The top starts from 1.0's synthesized netlist and 1.0's global placement, netlist edits of that placement included (`make base-1.0`, `scripts/placement_export.tcl`); the tile's flow is 1.0's through placement, and its later repairs rebuild no gate cone | The logic changes only by buffers and sizes, and the scan chains keep 1.0's order and short links, so 1.0's test patterns still apply. |
| The top's chains are stitched in 1.0's order (`flow/top/scan_order.txt`) | As above; `make scan-order-check` regenerates the order from the rebuilt 1.0 top and compares. |
| The input registers' extra hold margin is 24 ps, derived again (was 35 ps) | The long input nets now lie behind the pin buffers; see `flow/top/hold_margins.tcl`. |
| A held `BUFx12f_ASAP7_75t_L` repeater in the spine level with each of the 48 tile `scan_in` pins | With the scan inputs' buffers at the south pins, edges of 85 to 126 ps reached those pins and the tile side of the `scan_in` budget missed by up to 19.2 ps in flat timing (trial builds; the flat paths met). |
| The tile's hand-off Liberty is written from sign-off's extraction (`flow/handoff/tile_views.tcl`) | The flow's own views read up to 3.45 ps off flat timing on the 1.1 tile. |
| New project checks in `make signoff`: `base-1.0` with `scan-order-check`, `port-reach`, `frozen-compare`, `worst-paths` | Port reach, the comparison with 1.0 and the worst-path excerpts of the release. |

## Build, test and sign off

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS counts as signed off), the synthesis, layout,
simulation and equivalence programs listed with the step each one runs in
[tools/README.rst](tools/README.rst), OpenROAD and OpenSTA, KLayout's Python
module, Verilator, Python 3.11 with NumPy, and GNU make. The ASAP7 platform
is read where it is installed (`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make test` | model unit tests, the proofs of `make formal`, the port-reach check's own test, four-state x-check, function sign-off of both levels (design, bench, coverage, mutants), early sign-off of both levels (the top's synthesis reads the rebuilt 1.0 tile's view, so this also rebuilds release 1.0's tile), equivalence and chain flush of the stitched tile; the CI command (`.ci/run`, 17.3 minutes from a clean clone, run ci-4) |
| `make signoff` | from an empty `build/`: the rebuild of release 1.0 (`make base-1.0`) and its scan-order check, both levels to GDS, the whole sign-off of the tile and then of the top, then the project's own checks (flat timing with the tile port table, worst-path excerpts, clock insertion and skew across the levels, the IR sum, chain flush of both levels, four-state check, tile checks, utilization, floorplan, port reach, comparison with 1.0, cell and Vt counts); one summary in `build/signoff/summary.txt`; fails when any part fails (97 minutes on four threads in signoff-5) |
| `make handoff` | hand-off views of both levels in `build/handoff/` from the layouts that `make signoff` signed off (needs its sign-off runs) |
| `make handoff-sdc-check`, `make handoff-liberty-compare` | the hand-off SDC in a plain timer against sign-off; each Liberty model against flat timing of its level |
| `signoff run signoff/cpr_tile.toml --release`, then `signoff run signoff/cpr_top.toml --release` | the release bars on each level, after `make signoff` (the tile in about 10 minutes, the top in about an hour on four threads) |
| `make base-1.0` | release 1.0 (commit 2ae5f36) rebuilt in `build/base-1.0/src`, a worktree of its own with an empty build folder; the start of `[frozen]`, of the top's synthesis view and of its global placement (about 5 minutes) |
| `make port-reach`, `make frozen-compare`, `make worst-paths` | the port check on the routed top; the comparison of both levels with 1.0; the worst-path excerpts of a signed-off build |
| `make formal` | the proofs behind the top's three surviving mutants (`tests/formal/`) |
| `make tile` | tile flow: synthesis, floorplan, scan, grid, placement, clock tree, routing, GDS, views, checks, pictures |
| `make top`, `make top-route` | top flow to placement, to GDS with its reports |
| `make flat-timing` | flat timing of the whole block and the tile port table |
| `make verify` | chain flush and equivalence of both levels' last netlists |
| `make gatesim-workload` | the workload on the routed netlists of the whole block, from five starts of the flops (about 25 s) |
| `make cases` | regenerates the bench vectors in `tests/cases/` from the model |

Build outputs go to `build/`; a stage is redone when the content of its
inputs changes, not their dates (`make -n` says which stamps would change).
`make handoff` collects GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF,
the SDC of each mode and corner with the clock arrivals typed in (read by a
plain timer), and the tile's pin order ([doc/handoff.rst](doc/handoff.rst)).
The scan ports (`scan_in`/`scan_out[51:0]`: three chains of 1,022 flops per
tile, three `clk` chains of about 1,100 flops and one `pclk` chain of 541 at
the top) are described in [doc/test.rst](doc/test.rst).

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration, hand-off, design review, model notes, test |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact, cycle-accurate Python model, stimulus, unit tests, vector generator |
| `tb/`, `tests/cases/` | testbenches and the vectors generated from the model |
| `tests/formal/` | proofs behind the top's three surviving mutants (reference model, section Sign-off of the bench) |
| `constraints/` | SDC for each level and mode |
| `flow/`, `scripts/`, `tools/` | Tcl stages under make, Python floorplan, pin, scan and check scripts, tool commands |
| `signoff/` | sign-off configurations, locked limits, pending items, report excerpts |
| `runs/` | run table and run records |
