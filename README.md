# Indravati-CPR

Indravati-CPR is the carrier-recovery block of a cable demodulator. It takes
equalized 1024- or 4096-QAM symbols, two per clock at 1.0625 GHz, derotates
them with a second-order decision-directed PLL, and removes the residual phase
noise with a blind phase search over 32 test phases in 16 hardened tiles. It
is built in ASAP7: a top level `cpr_top` with sixteen `cpr_tile` instances.
The specification is [doc/spec.rst](doc/spec.rst), the port and register
behaviour [doc/interface.rst](doc/interface.rst), and the notes for placing
the block in a chip [doc/integration.rst](doc/integration.rst).

<img src="doc/img/cpr_top_routed.png" alt="cpr_top, routed (closing build signoff-1)" width="480">

**State: the tile is signed off; the top is not.** In the closing build
(signoff-1, `make signoff` from a clean clone), `signoff run
signoff/cpr_tile.toml` gave SIGNOFF PASS. `signoff run signoff/cpr_top.toml`
passed 28 checks, DRC, LVS, static drop, timing in both modes at every corner
and the function checks among them, and failed `record` alone: the new
layout's figures were not yet in `runs/signoff.csv` (they were recorded from
the same layout afterwards). Two of the project's own checks failed: the
tile port table (the top's side of the `res_sym` hold budget, -3.3 ps) and
the top's chain flush (one flop on no chain); both have fixes in the flow
since, not yet run through a closing build. The open items are listed
below. Release 1.0 is not made: it needs a whole run with nothing open.

## Targets and results

Every figure comes from one build: `make signoff` from a clean clone of
commit 33164b8 with an empty `build/` (run signoff-1, record
[runs/signoff_1.rst](runs/signoff_1.rst)), unless its row names another run.
The RTL is that of commit 83d93cb (frozen). Run records are in
[runs/](runs/), the run table in [runs/runs.csv](runs/runs.csv), excerpts of
the sign-off reports in [signoff/reports/](signoff/reports/).

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS | 941 ps | tile +46.9 ps, top +36.2 ps, flat +35.3 ps | signoff-1 |
| hold at FF | met | tile +9.6 ps, top +6.5 ps, flat +9.6 ps | signoff-1 |
| scan shift mode (100 MHz) | met | top setup +515.3 ps, flat setup +514.8 ps, hold as above | signoff-1 |
| APB clock | 100 MHz, asynchronous | crossings bounded to 941 ps; crossings check passes | signoff-1 |
| throughput | 2 symbols per cycle | 2.0 (RTL bench and gate simulation of the routed top) | signoff-1 |
| PLL loop latency | at most 20 cycles | 15 | signoff-1 (bench `latency`) |
| cycle slips | 0 over the workload | 0 on the RTL; 0 on the synthesised and routed top netlists (the tiles as RTL) from four starts each; the model's true count 0 | signoff-1 (bench and gate simulation `workload`) |
| tile outline | square, 58 % starting utilization, M1 to M5 | 65.6 um square, 57.9 % at start, 63.2 % routed | signoff-1 |
| top outline | at most 1.2:1; goal 118,800 um2 | 371.5 x 319.7 um, 1.16:1, 118,768 um2 | signoff-1 |
| plain channels | at most 12 um | 11.96 um | signoff-1 |
| clock insertion from the corner pin | at most 590 ps | 535.6 ps at SS | signoff-1 |
| clock skew across the hierarchy | at most 100 ps | 57.7 ps at SS, 55.7 ps at FF | signoff-1 |
| SLVT share | at most 32 % | tile 9.1 %, top 25.2 %, whole 10.9 % | signoff-1 |
| static IR drop | 3 % per rail; top 2 %, tile 1 % | tile 1.00 % VDD, 0.87 % VSS; top 1.66 % VDD, 1.88 % VSS at the tile pins; summed 2.66 % and 2.75 % | signoff-1 |
| DRC | no class beyond a stock block's | tile 0, top 0 judged markers (244 of 1,216 windows); V4 pairs under 33 nm at the 16 tiles' pins 0 (own check on the whole GDS) | signoff-1 |
| tile port budgets | met alone and flat | tile sign-off met; flat: every path met; setup met on both sides (worst top side +22.7 ps, tile side +20.7 ps); hold on the top's side of `res_sym` -3.3 ps (**open**) | signoff-1 |
| power at TT | (figure) | 219.95 mW, 203.35 mW of it in the tiles (12.71 mW each) | signoff-1 |
| size | about 434,000 placed cells (estimate) | 271,260 with 16 tiles (tile 15,114, top 29,436) | signoff-1 |
| coverage | 90 % lines and branches | tile 100 %, top 100 % | signoff-1 |
| mutants | 26 of 30, 14 of 20 control | tile 30 of 30 and 20 of 20; top 27 of 30 and 20 of 20 (3 survivors listed below) | signoff-1 |

Size. The tile came out at about half the plan's 26,000 cells, because its
multiplies are Booth coded with carry-save products and its window sums are
running sums over a delay line. Sixteen tiles, the most the requirements
allow, come nearest to 434,000, so `N_TILES` is 16 and the planned size is
corrected to about 271,000 placed cells (specification, "Size"). Nothing is
padded.

## What is closed and what is open

Closed:

* RTL of both levels, frozen at commit 83d93cb (tile RTL unchanged since
  b64472f). Later RTL changes need a reason from a report, a review finding
  or a failing test, named in the commit message.
* Tile: whole sign-off passes (SIGNOFF PASS, signoff-1), with its port
  budgets; figures in `runs/signoff.csv`.
* Top, on the layout of signoff-1: every sign-off check but `record` passes,
  among them DRC (no M6.W.2, V7.M7.EN.1 or V4.S markers: eight-row power
  stacks, and the tile keeps V3 and V4 0.2 um clear of its pin edge), routing
  (no end-of-line markers: the tile abstract gives each pin's own wire stub as
  part of the pin), static drop (M8 straps of 0.6 um every 2.7 um per rail,
  four times the stacks; [runs/top_ir_1.rst](runs/top_ir_1.rst)), LVS,
  equivalence, gate simulation, crossings, slack, clocks and electrical rules.
* Project checks in signoff-1: flat timing of every path, clock insertion and
  skew across the hierarchy, the IR sum, the tile's chain flush, the
  four-state check, floorplan, utilization, cell and Vt counts.
* `make signoff` (both levels from an empty build, sign-off and own checks,
  one summary) and `make handoff` (views of both levels; hand-off SDC read by
  a plain timer within 0.93 ps of sign-off, run handoff-2; the top's Liberty
  model is off, see the known limits).
* Every design-review finding and second-review case has its test or run
  (`doc/design_review.rst`).

Open:

* The top's whole sign-off with nothing failing. signoff-1 failed `record`
  only because the figures of its new layout were not yet recorded; they are
  now in `runs/signoff.csv` (run signoff-1r, commit 92d7973).
* Two project checks that failed in signoff-1 have fixes in the flow that no
  closing build has yet run through ([runs/closure_2.rst](runs/closure_2.rst)):
  * the top's side of the `res_sym` hold budget (-3.3 ps at
    `u_tile[2]/res_sym[99]`, flat +11.9 ps): the global-route stage now gives
    registers that capture from tile outputs 15 ps and from input ports 35 ps
    more hold margin (commit 718a772; trial top-hm-1: +28.7 ps on the top's
    side, every port met on both sides, flow hold +9.5 ps at FF);
  * the top's chain flush (one SLVT flop on no chain): the scan swap maps both
    flavours and fails on any other plain flop (commit e82a803).
* The closing build of 718a772 (signoff-3) is not in this commit.
* Three top mutants survive and need better tests: a bit of
  `u_slip.difference` inverted in the `within_eighth` compare, the core reset
  flag stuck at 0 where it clears `switch_delay`, and the clock of one tile
  clock gate of `u_cfg` inverted.
* Release 1.0 (`signoff run --release` on both levels) waits for the above.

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
* The top's Liberty model disagrees with flat timing of its layout: its
  `clk` clock tree arcs by up to 34.6 ps (latest register, FF) and its input
  hold by up to 16.1 ps on the optimistic side (`psel`, SS); the tile's models
  agree within 3 ps, and the hand-off SDC reproduces sign-off within 0.93 ps
  (run handoff-2, [doc/handoff.rst](doc/handoff.rst)). Time the block's ports
  from the netlist, extraction and hand-off SDC.
* Sign-off's deck reads 244 of the top's 1,216 windows a run; the project's
  own `scripts/check_pin_cuts.py` measures V4 spacing at every tile pin of
  the whole die.

## Build, test and sign off

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS counts as signed off), the synthesis, layout,
simulation and equivalence programs listed with the step each one runs in
[tools/README.rst](tools/README.rst), OpenROAD and OpenSTA, KLayout's Python
module, Verilator, Python 3.11 with NumPy, and GNU make. The ASAP7 platform
is read where it is installed (`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make test` | model unit tests, four-state x-check, function sign-off of both levels (design, bench, coverage, mutants), early sign-off of both levels, equivalence and chain flush of the stitched tile; the CI command (`.ci/run`, 19.5 minutes from a clean clone) |
| `make signoff` | from an empty `build/`: both levels to GDS, the whole sign-off of the tile and then of the top, then the project's own checks (flat timing with the tile port table, clock insertion and skew across the levels, the IR sum, chain flush of both levels, four-state check, floorplan, utilization, cell and Vt counts); one summary in `build/signoff/summary.txt`; fails when any part fails (about 2 hours on four threads) |
| `make handoff` | hand-off views of both levels in `build/handoff/` from the layouts that `make signoff` signed off (needs its sign-off runs) |
| `make tile` | tile flow: synthesis, floorplan, scan, grid, placement, clock tree, routing, GDS, views, checks, pictures |
| `make top`, `make top-route` | top flow to placement, to GDS with its reports |
| `make flat-timing` | flat timing of the whole block and the tile port table |
| `make verify` | chain flush and equivalence of both levels' last netlists |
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
| `constraints/` | SDC for each level and mode |
| `flow/`, `scripts/`, `tools/` | Tcl stages under make, Python floorplan, pin, scan and check scripts, tool commands |
| `signoff/` | sign-off configurations, locked limits, pending items, report excerpts |
| `runs/` | run table and run records |
