# Indravati-CPR

Indravati-CPR is the carrier-recovery block of a cable demodulator. It takes
equalized 1024- or 4096-QAM symbols, two per clock at 1.0625 GHz, derotates
them with a second-order decision-directed PLL, and removes the residual phase
noise with a blind phase search over 32 test phases in 16 hardened tiles. It
is built in ASAP7: a top level `cpr_top` with sixteen `cpr_tile` instances.
The specification is [doc/spec.rst](doc/spec.rst) and the port and register
behaviour [doc/interface.rst](doc/interface.rst).

![cpr_top, routed (top-route-6)](doc/img/cpr_top_routed.png)

**State: the tile is signed off; the top is routed but not signed off.**
`signoff run signoff/cpr_tile.toml` gives SIGNOFF PASS (run tile-route-2).
`signoff run signoff/cpr_top.toml` fails on static IR drop, routing-rule
markers at the tile pins and DRC of the power grid's via stacks; every open
item stands in [signoff/pending](signoff/pending) with its figure.

## Targets and results

Figures come from the runs named, on the RTL of commit 83d93cb (frozen), the
tile flow of commit b53174b and the top flow of commit 5f822d6 (top-route-6;
top-route-5 is the flow of c06a2ef). Run records
are in [runs/](runs/), the run table in [runs/runs.csv](runs/runs.csv).

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS | 941 ps | tile +46.4 ps, top +36.4 ps, flat +29.4 ps | tile-route-2, top-route-6, flat-6 |
| hold at FF | met | tile +9.6 ps, top +8.6 ps, flat +9.6 ps | same |
| scan shift mode (100 MHz) | met | flat setup +505.7 ps, hold +9.6 ps | flat-6 |
| APB clock | 100 MHz, asynchronous | crossings bounded to 941 ps, crossings check passes | top-route-6 |
| throughput | 2 symbols per cycle | 2.0 | bench `workload` |
| PLL loop latency | at most 20 cycles | 15 | bench `latency` |
| cycle slips | 0 over the workload | 0 (model's true count also 0) | bench `workload` |
| tile outline | square, 58 % starting utilization, M1 to M5 | 65.6 um square, 57.8 % at start, 62.7 % routed | tile-route-2 |
| top outline | at most 1.2:1 | 371.5 x 319.7 um, 1.16:1 (12 tiles: 1.08:1) | top-route-6 |
| plain channels | at most 12 um | 11.96 um | top-route-6 |
| clock insertion from the corner pin | at most 590 ps | 545.7 ps at SS | top-route-6 |
| clock skew across the hierarchy | at most 100 ps | 63.6 ps at SS | top-route-6 |
| SLVT share | at most 32 % | tile 9.1 %, top 23.2 %, whole 10.6 % | tile-route-2, top-route-6 |
| static IR drop | 3 % per rail | tile 1.00 % (share 1 %); top grid 3.56 % VDD, 3.72 % VSS at the tile pins, summed 4.56 % and 4.59 % (**open**) | tile-route-2, top-route-6 |
| tile port budgets | met alone and flat | alone: met; flat: every path met, one `res_wsum` bit -2.5 ps on the top's side of its budget (**open**) | tile-route-2, flat-6 |
| size | about 434,000 placed cells (estimate) | 270,879 with 16 tiles (tile 15,114, top 29,055) | tile-route-2, top-route-6 |
| coverage | 90 % lines and branches | tile 100 %, top 100 % | CI function checks |
| mutants | 26 of 30, 14 of 20 control | tile 30 of 30 and 20 of 20, top 27 of 30 and 20 of 20 | CI function checks |

Size. The tile came out at about half the plan's 26,000 cells, because its
multiplies are Booth coded with carry-save products and its window sums are
running sums over a delay line. Sixteen tiles, the most the requirements
allow, come nearest to 434,000, so `N_TILES` is 16 and the planned size is
corrected to about 271,000 placed cells (specification, "Size"). Nothing is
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
* Top: routed with clock, scan, grid and GDS. On top-route-6 the sign-off
  checks placement, size, structure, grid, LVS, parasitics, electrical,
  slack, corners, macros, crossings, power, clocks and levels pass;
  equivalence, RTL and gate simulation passed on top-route-5 and were not
  repeated.
* Every design-review finding and second-review case has its test or run
  (`doc/design_review.rst`).

Open (each in `signoff/pending`):

* Top static drop: 3.56 % VDD and 3.72 % VSS at the M5 pins of the outer
  tiles (top-route-6), over the top grid's 2 % share; with the tile's own
  1.00 % the sum is 4.56 % and 4.59 %, over 3 %. The power-grid stacks were
  cut to eight rows of vias for DRC, which costs about 0.4 %.
* Top DRC: on top-route-5, 806 M6.W.2 markers at the power grid's M5-to-M8
  via stacks, 148 V7.M7.EN.1 and 3 V4 spacing markers. top-route-6 reshapes
  the stacks for the first two, but DRC (90 minutes on the whole die) was not
  run on it.
* Top routing rule: 46 end-of-line markers at two M4 pins of the tile
  abstract, where the abstract's obstruction abuts the pin; the cure is in
  the tile's abstract.
* Tile port budget: one `res_wsum` bit misses the top's side by 2.5 ps
  (flat-6), while its flat path meets.
* The top does not sign off. Its figures in `runs/signoff.csv` come from
  the checks of top-route-6 that carry them (size, slack, clocks, power),
  not from a whole run.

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
