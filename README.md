# Indravati-CPR

Indravati-CPR is the carrier-recovery block of a cable demodulator. It takes
equalized 1024- or 4096-QAM symbols, two per clock at 1.0625 GHz, derotates
them with a second-order decision-directed PLL, and removes the residual phase
noise with a blind phase search over 32 test phases in 16 hardened tiles. It
is built in ASAP7: a top level `cpr_top` with sixteen `cpr_tile` instances.
The specification is [doc/spec.rst](doc/spec.rst), the port and register
behaviour [doc/interface.rst](doc/interface.rst), and the notes for placing
the block in a chip [doc/integration.rst](doc/integration.rst).

<img src="doc/img/cpr_top_routed.png" alt="cpr_top, routed (release build signoff-4)" width="480">

**Release 1.0 (commit 2ae5f36): both levels are signed off.** `make
signoff` from a clean clone of commit f1f65ae with an empty `build/` passed
all 14 parts (run signoff-4): SIGNOFF PASS for `cpr_tile` and for
`cpr_top`, and every one of the project's own checks (flat timing and the
tile port table, clock insertion and skew, the IR sum, both chain flushes,
the four-state check, floorplan and counts). `make handoff` then wrote the
views of both levels (run handoff-4). `signoff run --release` gave SIGNOFF
PASS on the tile and on the top, the lock compared (run release-1,
[runs/release_1.rst](runs/release_1.rst)). The release runs used a clean
clone of 2ae5f36 on the layouts of signoff-4: the commits between f1f65ae
and 2ae5f36 change only proofs, hand-off scripts and documents, none of
which the flow or the sign-off reads.

## Targets and results

Every figure comes from the release build: `make signoff` from a clean
clone of commit f1f65ae with an empty `build/` (run signoff-4, record
[runs/release_1.rst](runs/release_1.rst)), unless its row names another run.
Its layouts and every figure equal those of the closing build signoff-3
([runs/signoff_3.rst](runs/signoff_3.rst)); the flow is deterministic at four
threads.
The RTL is that of commit 83d93cb (frozen). Run records are in
[runs/](runs/), the run table in [runs/runs.csv](runs/runs.csv), excerpts of
the sign-off reports in [signoff/reports/](signoff/reports/).

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS | 941 ps | tile +46.9 ps, top +50.3 ps, flat +40.6 ps | signoff-4 |
| hold at FF | met | tile +9.6 ps, top +10.0 ps, flat +9.5 ps | signoff-4 |
| scan shift mode (100 MHz) | met | top setup +500.2 ps, flat setup +497.0 ps, hold as above | signoff-4 |
| APB clock | 100 MHz, asynchronous | crossings bounded to 941 ps; crossings check passes | signoff-4 |
| throughput | 2 symbols per cycle | 2.0 (RTL bench and gate simulation of the routed top) | signoff-4 |
| PLL loop latency | at most 20 cycles | 15 | signoff-4 (bench `latency`) |
| cycle slips | 0 over the workload | 0 on the RTL; 0 on the synthesised and routed top netlists (the tiles as RTL) from four starts each; 0 on the routed netlists of the whole block, all 16 tiles in gates, from five starts (`make gatesim-workload`); the model's true count 0 | signoff-4 (bench and gate simulation `workload`); gatesim-1 |
| tile outline | square, 58 % starting utilization, M1 to M5 | 65.6 um square, 57.9 % at start, 63.2 % routed | signoff-4 |
| top outline | at most 1.2:1; goal 118,800 um2 | 371.5 x 319.7 um, 1.16:1, 118,768 um2 | signoff-4 |
| plain channels | at most 12 um | 11.96 um | signoff-4 |
| clock insertion from the corner pin | at most 590 ps | 525.5 ps at SS | signoff-4 |
| clock skew across the hierarchy | at most 100 ps | 62.9 ps at SS, 61.7 ps at FF | signoff-4 |
| SLVT share | at most 32 % | tile 9.1 %, top 25.2 %, whole 10.9 % | signoff-4 |
| static IR drop | 3 % per rail; top 2 %, tile 1 % | tile 1.00 % VDD, 0.87 % VSS; top 1.66 % VDD, 1.88 % VSS at the tile pins; summed 2.66 % and 2.75 % | signoff-4 |
| DRC | no class beyond a stock block's | tile 0, top 0 judged markers (244 of 1,216 windows); V4 pairs under 33 nm at the tiles' pins 0 (own check on the whole GDS) | signoff-4 |
| tile port budgets | met alone and flat | tile sign-off met; flat: every path and every port group met on both sides (worst: top side setup +22.6 ps, tile side setup +17.1 ps, top side hold +17.1 ps, tile side hold +6.3 ps) | signoff-4 |
| power at TT | (figure) | 220.27 mW, 203.35 mW of it in the tiles (12.71 mW each) | signoff-4 |
| size | about 434,000 placed cells (estimate) | 272,319 with 16 tiles (tile 15,114, top 30,495) | signoff-4 |
| coverage | 90 % lines and branches | tile 100 %, top 100 % | signoff-4 |
| mutants | 26 of 30, 14 of 20 control | tile 30 of 30 and 20 of 20; top 27 of 30 and 20 of 20; the 3 survivors change no output (one proved, two judged on proved properties, `make formal`) | signoff-4 |

Size. The tile came out at about half the plan's 26,000 cells, because its
multiplies are Booth coded with carry-save products and its window sums are
running sums over a delay line. Sixteen tiles, the most the requirements
allow, come nearest to 434,000, so `N_TILES` is 16 and the planned size is
corrected to about 271,000 placed cells (specification, "Size"). Nothing is
padded.

## What is closed and what is open

The figures of this section are of commit 2ae5f36 as released (runs
signoff-4, handoff-4 and release-1).

Closed:

* RTL of both levels, frozen at commit 83d93cb (tile RTL unchanged since
  b64472f). Later RTL changes need a reason from a report, a review finding
  or a failing test, named in the commit message.
* Sign-off of both levels: SIGNOFF PASS for the tile (28 checks with the
  lock) and the top (30 checks with the lock) in `signoff run --release`,
  and for both in `make signoff` from an empty build. Among the top's checks:
  DRC (no judged marker; eight-row power stacks, and the tile keeps V3 and V4
  0.2 um clear of its pin edge), routing (no end-of-line markers: the tile
  abstract gives each pin's own wire stub as part of the pin), static drop
  (M8 straps of 0.6 um every 2.7 um per rail; [runs/top_ir_1.rst](runs/top_ir_1.rst)),
  LVS, equivalence, gate simulation, crossings, slack in both modes at every
  corner, clocks, electrical rules, coverage, mutants and the record of
  every figure.
* Every project check of `make signoff`: flat timing and the tile port table
  (both sides of every budget met), clock insertion and skew across the
  hierarchy, the IR sum, the chain flush of both levels, the four-state
  check, floorplan, utilization, cell and Vt counts. V4 spacing at every tile
  pin of the whole GDS (`scripts/check_pin_cuts.py`): 0 pairs under 33 nm on
  signoff-4's layout.
* The three surviving top mutants change no output: bit 7 of the slip
  detector's re-arm compare is proved equivalent; the core reset's clear of
  `switch_delay` and the inverted clock of one tile's shadow clock gate are
  judged from the RTL on two proved properties of the configuration
  sequencer (`make formal`, reference model notes, "Sign-off of the bench").
* Hand-off views of both levels from the release build (handoff-4): GDS,
  LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each level, mode
  and corner with the clock arrivals typed in, and the tile's pin order. The
  hand-off SDC in a plain timer equals sign-off within 0.51 ps everywhere.
  The tile's models agree with flat timing within 3 ps; the top's clock tree
  arcs within 0.15 ps and its APB inputs within 1.13 ps.
* Every design-review finding and second-review case has its test or run
  (`doc/design_review.rst`).
* CI: `.ci/run` from a clean clone with an empty `HOME` passed in 989 s
  (run ci-3, commit e4bc0c3; 977 s in ci-2 at 25428b8).

Open:

* The top's Liberty model fails the project's comparison
  (`make handoff-liberty-compare`, handoff-4) on the `s_axis_*` inputs and a
  few `scan_in` ports: setup up to 20.1 ps tighter and hold up to 18.8 ps
  looser than flat timing at SS (9.3 ps at FF) with the project's
  `BUFx4_ASAP7_75t_L` driver. The model takes each long input net as a lumped
  load on the parent's driver. The hold rows are optimistic: time these
  ports from the netlist, extraction and hand-off SDC
  ([doc/handoff.rst](doc/handoff.rst)). The flow's port buffers stand at
  the spine, not at the pins: `s_axis_tdata[37]`'s first cell is 155 um
  east of its pin, and `s_axis_tdata[0]`'s a length-repair buffer 151 um
  south of it (read from signoff-4's database). The floorplan has rows only in the
  spine (x 163.4 to 208.1 um at the middle channel) and along the south
  margin, none at the west pins. A first buffer at each pin, on rows added at
  the middle channel's west end, is the likely cure in the layout; it has not
  been tried.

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

## Build, test and sign off

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS counts as signed off), the synthesis, layout,
simulation and equivalence programs listed with the step each one runs in
[tools/README.rst](tools/README.rst), OpenROAD and OpenSTA, KLayout's Python
module, Verilator, Python 3.11 with NumPy, and GNU make. The ASAP7 platform
is read where it is installed (`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make test` | model unit tests, the proofs of `make formal`, four-state x-check, function sign-off of both levels (design, bench, coverage, mutants), early sign-off of both levels, equivalence and chain flush of the stitched tile; the CI command (`.ci/run`, 16.5 minutes from a clean clone, run ci-3) |
| `make signoff` | from an empty `build/`: both levels to GDS, the whole sign-off of the tile and then of the top, then the project's own checks (flat timing with the tile port table, clock insertion and skew across the levels, the IR sum, chain flush of both levels, four-state check, floorplan, utilization, cell and Vt counts); one summary in `build/signoff/summary.txt`; fails when any part fails (80 minutes on four threads in signoff-4) |
| `make handoff` | hand-off views of both levels in `build/handoff/` from the layouts that `make signoff` signed off (needs its sign-off runs) |
| `make handoff-sdc-check`, `make handoff-liberty-compare` | the hand-off SDC in a plain timer against sign-off; each Liberty model against flat timing of its level |
| `signoff run signoff/cpr_tile.toml --release`, then `signoff run signoff/cpr_top.toml --release` | the release bars on each level, after `make signoff` (the tile in about 10 minutes, the top in about an hour on four threads) |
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
