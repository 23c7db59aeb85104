# Indravati-CPR

Indravati-CPR is the carrier-recovery block of a cable demodulator. It takes
equalized 1024- or 4096-QAM symbols, two per clock at 1.0625 GHz, derotates
them with a second-order decision-directed PLL, and removes the residual phase
noise with a blind phase search over 32 test phases in 16 hardened tiles. It
is built in ASAP7: a top level `cpr_top` with sixteen `cpr_tile` instances.
The specification is [doc/spec.rst](doc/spec.rst) and the port and register
behaviour [doc/interface.rst](doc/interface.rst).

![cpr_top, routed (top-route-5)](doc/img/cpr_top_routed.png)

**State: the tile is signed off; the top is routed but not signed off.**
`signoff run signoff/cpr_tile.toml` gives SIGNOFF PASS (run tile-route-2).
`signoff run signoff/cpr_top.toml` fails on static IR drop, routing-rule
markers at the tile pins and DRC of the power grid's via stacks; every open
item stands in [signoff/pending](signoff/pending) with its figure.

## Targets and results

Figures come from the runs named, on the RTL of commit 83d93cb (frozen), the
tile flow of commit b53174b and the top flow of commit c06a2ef. Run records
are in [runs/](runs/), the run table in [runs/runs.csv](runs/runs.csv).

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS | 941 ps | tile +46.4 ps, top +47.9 ps, flat +39.1 ps | tile-route-2, top-route-5, flat-5 |
| hold at FF | met | tile +9.6 ps, top +11.6 ps, flat +9.6 ps | same |
| scan shift mode (100 MHz) | met | top setup +540 ps, hold +11.6 ps | top-route-5 |
| APB clock | 100 MHz, asynchronous | crossings bounded to 941 ps, crossings check passes | top-route-5 |
| throughput | 2 symbols per cycle | 2.0 | bench `workload` |
| PLL loop latency | at most 20 cycles | 15 | bench `latency` |
| cycle slips | 0 over the workload | 0 (model's true count also 0) | bench `workload` |
| tile outline | square, 58 % starting utilization, M1 to M5 | 65.6 um square, 57.8 % at start, 62.7 % routed | tile-route-2 |
| top outline | at most 1.2:1 | 371.5 x 319.7 um, 1.16:1 (12 tiles: 1.08:1) | top-route-5 |
| plain channels | at most 12 um | 11.96 um | top-route-5 |
| clock insertion from the corner pin | at most 590 ps | 547.2 ps at SS, 343.9 ps at FF | top-route-5 |
| clock skew across the hierarchy | at most 100 ps | 77.7 ps at SS, 53.5 ps at FF | top-route-5 |
| SLVT share | at most 32 % | tile 9.1 %, top 17.7 %, whole 10.1 % | tile-route-2, top-route-5 |
| static IR drop | 3 % per rail | tile 1.00 % (share 1 %); top grid 4.6 % VDD, 6.6 % VSS (**open**) | tile-route-2, top-route-4 |
| tile port budgets | met alone and flat | alone: met; flat: setup met, `res_sym` hold -7.6 ps on the top's side (**open**) | tile-route-2, flat-5 |
| size | about 434,000 placed cells (estimate) | 272,026 with 16 tiles (tile 15,114, top 30,202) | tile-route-2, top-route-5 |
| coverage | 90 % lines and branches | tile 100 %, top 100 % | CI function checks |
| mutants | 26 of 30, 14 of 20 control | tile 30 of 30 and 20 of 20, top 27 of 30 and 20 of 20 | CI function checks |

Size. The tile came out at about half the plan's 26,000 cells, because its
multiplies are Booth coded with carry-save products and its window sums are
running sums over a delay line. Sixteen tiles, the most the requirements
allow, come nearest to 434,000, so `N_TILES` is 16 and the planned size is
corrected to about 272,000 placed cells (specification, "Size"). Nothing is
padded.

## What is closed and what is open

Closed:

* RTL of both levels, frozen at commit 83d93cb (tile RTL unchanged since
  b64472f). Later RTL changes need a reason from a report, a review finding or
  a failing test, named in the commit message.
* Tile: whole sign-off passes (SIGNOFF PASS, tile-route-2), with its port
  budgets; figures recorded in `runs/signoff.csv`.
* Model, benches, coverage and mutants at both levels; four-state x-check;
  chain flush and equivalence proof of the tile's netlists and the top's
  placed netlist (`doc/test.rst`).
* Top: routed with clock, scan, grid and GDS; timing, electrical, crossings,
  LVS, equivalence, clocks and gate simulation pass in its sign-off.
* Every design-review finding and second-review case has its test or run
  (`doc/design_review.rst`).

Open (each in `signoff/pending`):

* Top static drop: 4.6 % VDD and 6.6 % VSS at two cell rows at the south end
  of the spine (top-route-4); at the worst tile pin 2.5 %, which with the
  tile's own drop exceeds the 3 % sum.
* Top DRC: the power grid's M5-to-M8 via stacks (M6.W.2, 809 markers),
  M7-to-M8 enclosure (V7.M7.EN.1, 159) and three V4 spacing markers, from
  top-route-2; the layouts after it were not run through DRC.
* Top routing rule: 44 end-of-line markers at the tile abstract's M4 pins
  (top-route-5).
* Tile port budget: `res_sym` hold on the top's side (flat-5).
* The top's figures are not yet recorded in `runs/signoff.csv`, since the
  top does not sign off.

Known limits, found by the model and listed so that nobody relies on them:

* The slip detector follows the recovered phase, the true count the carrier.
  In 3 of 32 stress seeds they differ (0/1, 6/3, 3/2); the stress run's seed
  was picked from that table (`doc/model.rst`, "Slips").
* Releasing `CTRL.int_clear` at a loop frequency above pi/4 per pair counts
  one slip, and a frequency word near pi per pair averages toward zero in the
  tracker.
* The top's `scan_in` ports feed the tiles with no register, which is why the
  tile keeps 75 % of the period for them.

## Build, test and sign off

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS counts as signed off), the synthesis, layout,
simulation and equivalence programs listed in
[tools/README.rst](tools/README.rst) with the step each one runs, OpenROAD
for layout pictures, Verilator, Python 3.11 with NumPy, and GNU make. The
ASAP7 platform is read where it is installed (`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make test` | model unit tests, four-state x-check, function sign-off of both levels (design, bench, coverage, mutants), early sign-off of both levels, equivalence and chain flush of the stitched tile; the CI command |
| `make cases` | regenerates the bench vectors in `tests/cases/` from the model |
| `make tile` | tile flow: synthesis, floorplan, scan, grid, placement, clock tree, routing, GDS, views, checks, pictures |
| `make tile-signoff` | whole sign-off of the tile |
| `make -f tools/tools.mk -f flow/top.mk top` | top flow, from the tile's views in `build/tile/views` |
| `signoff run signoff/cpr_top.toml` | whole sign-off of the top (after the tile's) |
| `make flat-timing` | flat timing of the whole block and the tile port table |
| `make verify` | chain flush and equivalence of both levels' last netlists |
| `make handoff` | hand-off views of both levels in `build/handoff/` |

`.ci/run` runs `make test` from a clean checkout. Build outputs go to
`build/`; a stage is redone when the content of its inputs changes.

`make handoff` collects the hand-off views of both levels in
`build/handoff/`: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, the
SDC of each mode, and the tile's pin order ([doc/handoff.rst](doc/handoff.rst)).
The scan ports (`scan_in`/`scan_out[51:0]`: three
chains of 1,022 flops per tile, three `clk` chains of about 1,100 flops and
one `pclk` chain of 541 at the top) are described in [doc/test.rst](doc/test.rst).

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, model notes, test |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact, cycle-accurate Python model, stimulus, unit tests, vector generator |
| `tb/`, `tests/cases/` | testbenches and the vectors generated from the model |
| `constraints/` | SDC for each level and mode |
| `flow/`, `scripts/`, `tools/` | Tcl stages under make, Python floorplan, pin, scan and check scripts, tool commands |
| `signoff/` | sign-off configurations, locked limits, pending items, report excerpts |
| `runs/` | run table and run records |
