# Indravati-CPR

Indravati-CPR is the carrier-recovery block of a cable demodulator. It takes
equalized 1024- or 4096-QAM symbols, two per clock at 1.0625 GHz, derotates
them with a second-order decision-directed PLL, and removes the residual phase
noise with a blind phase search over 32 test phases in 16 hardened tiles. It
is built in ASAP7: a top level `cpr_top` with sixteen `cpr_tile` instances.
The specification is [doc/spec.rst](doc/spec.rst), the port and register
behaviour [doc/interface.rst](doc/interface.rst), and the notes for placing
the block in a chip [doc/integration.rst](doc/integration.rst).

<img src="doc/img/cpr_top_routed.png" alt="cpr_top, routed (signoff-10)" width="480"> <img src="doc/img/cpr_top_eco_closeup.png" alt="the metal-only patch of releases 1.2 and 1.3: the nets it touched, new wire bright (signoff-10)" width="300">

**Release 1.3 (commit d8e7f57): two defects of the core mended, as a
metal-only change of release 1.2.**

* A core reset pulse with no rising edge of `clk` in it gave two cycles of
  reset, and a pair in flight in the tiles went out through the cleared
  centre. The reduction's first valid bit now stays in reset while the
  tiles' reset is asserted, so a core reset may have any width
  (specification, "Resets").
* After a core reset in mid-traffic the loop could run to a false frequency
  and never lock. The integrator is now held at `FREQ_INIT` while the lock
  flag is clear, and in the model the loop locked from every one of 160
  starts tried, 5 to 45 degrees either way, with 16 and 12 tiles
  (specification, "Phase error and loop filter" and "Lock detector").

Both are tested in the top bench's `reset_core` run, which fails on 1.2's
RTL. The layout is 1.1's routed top with one patch for 1.2 and 1.3
(`eco/1.3/spares.patch`): four spare cells of the top in use (one for 1.2,
three for 1.3) and sixteen nets routed again. Every cell, place and base
layer of the top is 1.1's, and so are M8, M9, V7 and V8; M1 to M7 and V1 to
V6 change (1.2 changed M1 to M3 and V1, V2 only). The tile is 1.1's byte for
byte. `make signoff` from a clean clone of d8e7f57 with an empty `build/`
(run signoff-10) passed all 24 of its parts in 79 minutes, both levels with
SIGNOFF PASS, and `signoff run --release` on its layouts (run release-7) gave
SIGNOFF PASS on both levels: the tile with 29 checks passed (429 s) and the
top with 32 (50 minutes), the lock compared. The record is
[runs/release_1_3.rst](runs/release_1_3.rst); the changes and their reasons
are under "Changes since 1.2", and 1.2's record is
[runs/release_1_2.rst](runs/release_1_2.rst). Releases 1.1 and 1.0 still
build from their commits: `make base-1.1` rebuilt 1.1 in signoff-10, equal to
its release build by digest, on a rebuild of 1.0.

## Targets and results

Every figure comes from the release build of 1.3: `make signoff` from a
clean clone of commit d8e7f57 with an empty `build/` (run signoff-10, record
[runs/release_1_3.rst](runs/release_1_3.rst)), unless its row names another
run. The figure of release 1.2 (run signoff-9, commit a5ccde6,
[runs/release_1_2.rst](runs/release_1_2.rst)) stands beside each one that
moved, and the rows new in 1.3 give 1.2's behaviour where it differs. The
RTL is that of commit ea5f1f4. The commits after d8e7f57 change documents,
two model tests (with the function patch, whose RTL part is unchanged), the
check of the top's LEF in `make handoff-unchanged`, the close-up's script,
and comments of `flow/eco.mk` and `signoff/cpr_top.toml`; at the last of
them `make eco-patch` writes the same spare-cell patch, and the layout flow
reads nothing else that changed. Run records are in [runs/](runs/), the run
table in [runs/runs.csv](runs/runs.csv), excerpts of the sign-off reports
and the worst paths in [signoff/reports/](signoff/reports/).

| target | requirement | 1.3 (signoff-10) | 1.2 (signoff-9), where it moved |
|---|---|---|---|
| core clock, setup at SS | 941 ps | tile +34.3 ps, top +14.9 ps, flat +14.3 ps | |
| hold at FF | met | tile +6.8 ps, top +9.9 ps, flat +8.6 ps | |
| scan shift mode (100 MHz) | met | top setup +524.1 ps, flat setup +514.8 ps, hold as above | |
| APB clock | 100 MHz, asynchronous | crossings bounded to 941 ps; crossings check passes | |
| throughput | 2 symbols per cycle | 2.0 (RTL bench and gate simulation of the routed top) | |
| PLL loop latency | at most 20 cycles | 15 (bench `latency`) | |
| cycle slips | 0 over the workload | 0 on the RTL; 0 on the synthesised and routed top netlists (the tiles as RTL) from four starts each (sign-off's gate simulation); 0 on the routed netlists of the whole block, all 16 tiles in gates, from five starts (`make gatesim-workload`, part gatesim of signoff-10); the model's true count 0 | |
| tile outline | square, 58 % starting utilization, M1 to M5 | 65.6 um square, 57.9 % at start (the logic, spares aside; the spares add 19.6 um2, 0.5 % of the core), 63.2 % routed | |
| top outline | at most 1.2:1; goal 118,800 um2 | 371.5 x 319.7 um, 1.16:1, 118,768 um2 | |
| plain channels | at most 12 um | 11.96 um | |
| clock insertion from the corner pin | at most 590 ps | 538.2 ps at SS | |
| clock skew across the hierarchy | at most 100 ps | 62.4 ps at SS, 32.9 ps at FF | |
| SLVT share | at most 32 % | tile 10.1 %, top 21.0 %, whole 11.3 % | |
| static IR drop | 3 % per rail; top 2 %, tile 1 % | tile 0.95 % VDD, 0.90 % VSS; top 1.66 % VDD, 1.89 % VSS at the tile pins; summed 2.61 % and 2.78 % | |
| DRC | no class beyond a stock block's | tile 0, top 0 judged markers (244 of 1,216 windows); V4 pairs under 33 nm at the tiles' pins 0 on the whole GDS (own check `make pin-cuts`, part pin-cuts of signoff-10) | |
| tile port budgets | met alone and flat | tile sign-off met; flat: every path and every port group met on both sides (worst: top side setup +4.1 ps at the `scan_in` pins, tile side setup +16.1 ps, top side hold +15.1 ps, tile side hold +7.0 ps) | top side setup +5.3 ps |
| power at TT | (figure) | 221.00 mW, 203.84 mW of it in the tiles (12.74 mW each) | |
| size | about 434,000 placed cells (estimate) | 277,238 with 16 tiles (tile 15,356, top 31,542), spare cells included | |
| coverage | 90 % lines and branches | tile 100 %, top 100 % | |
| mutants | 26 of 30, 14 of 20 control | tile 30 of 30 and 20 of 20; top 27 of 30 and 20 of 20; the 3 survivors change no output (one proved, two judged on proved properties, `make formal`) | |
| hand-off models (release 1.1) | every port and clock tree arc within 3 ps of flat timing | both levels pass at SS, TT and FF: worst 0.97 ps (tile), 1.89 ps (top) (handoff-10) | |
| input's first cell at its pin (release 1.1) | about 20 um | every data input drives one cell, the farthest 1.84 um from its pin; the clock trees' first stages 5.1 um (`clk`) and 1.0 um (`pclk`) (`make port-reach`) | |
| spare cells (release 1.1) | 1 to 2 % of each level's cells | tile 180 cells (1.2 %), top 328 (1.0 %); specification, "Spare cells"; after the patch of 1.2 and 1.3, 4 of the top's spares are used and 302 are left, the tile's 168 all left | 1 used, 305 left |
| `int_clear` release (release 1.2) | counts no slip at a frequency word away from pi per pair, at any `FREQ_INIT` | `SLIP_COUNT` 0 after a release at pi/2 per pair above the offset, and 1 after a 70 degree excursion once re-armed (bench `freq`, RTL; and the routed netlists of the whole block from five starts, `make gatesim-clear-release`, part gatesim of signoff-10); re-armed 5,296 pairs after the release there, 5,679 in the model at pi/2 per pair with A = 12 | |
| core reset of any width (release 1.3) | no transfer from logic in reset; each reset alone tested in mid-traffic | `rst_n` pulses of 1, 300, 600 and 880 ps between two rising edges of `clk`, one of 100 ps in a post-reset load and one of 500 ps over an edge, with a pair in every cycle: nothing valid from Q0 + 1 until the eighth pair accepted from C on has passed, then the outputs of a block started from reset (bench `reset_core`) | a pair from before the reset out at Q0 + 7 (1.2's reduction in the same bench: fails at cycle 12,408) |
| pull-in after a core reset (release 1.3) | locks from any starting phase, then no slip at the reference level | model: 80 of 80 starts locked with 16 tiles (5 to 45 degrees either way, four seeds) in 1,143 to 24,983 pairs, 80 of 80 with 12 tiles in 1,202 to 54,381, no count in the 30,000 pairs after the lock (`model/loopcheck.py restart`); bench `reset_core`: -44 and +45 degrees lock after 9,340 and 8,767 pairs, `SLIP_COUNT` 0 about 3,270 pairs later | 5 of 80 (16 tiles) and 15 of 80 (12 tiles) never locked; the run's generator on 1.2's rule: STATUS 0x1 where 0x3 is expected |
| metal-only change (releases 1.2 and 1.3) | base layers of 1.1; as many masks held as the patch allows, M8 and M9 always | four spares used (one `AO21x1`, two `AND2x2`, one `INVx2`), sixteen nets routed again; 0 cells added, removed, moved or resized (sign-off's `[frozen]`); M1 to M7 and V1 to V6 changed, M8, M9, V7, V8 and V0 held (`make eco-checks`, GDS of 1.1 against 1.3); the tile's LEF abstract and pin order equal 1.1's byte for byte; the top's abstract keeps 1.1's size, site and pins, and 51 of its obstructions on M3, M4 and M6 are replaced by 37 in three boxes over the patch (`make handoff-unchanged`, handoff-10, `runs/handoff_10_lef_compare.txt`) | one spare, five nets, M1 to M3 and V1, V2 changed |
| patched paths (releases 1.2 and 1.3) | met | worst through a patched net: setup +25.2 ps at SS (from the lock register to `u_loop.freq_word[18]`), hold +24.3 ps at FF (`int_clear`'s QN to the scan input of `u_loop.integrator[8]`) in func; +9,084.2 ps and +24.3 ps in shift (the flow's own timer, `make eco-patched-paths`) | +74.1 ps, +64.0 ps |

Size. The tile came out at about half the plan's 26,000 cells, because its
multiplies are Booth coded with carry-save products and its window sums are
running sums over a delay line. Sixteen tiles, the most the requirements
allow, come nearest to 434,000, so `N_TILES` is 16 and the planned size is
corrected to about 277,000 placed cells (specification, "Size"). Nothing is
padded.

The setup margins are 1.1's: the patch changes no cell, and the worst paths
of each level run through none of its nets. The top's worst path still runs
from `u_loop.freq_word[6]` to `u_slip.freq_average[30]` through 24 cells (841
ps of cell delay, 5 ps of wire), with its capture clock 74 ps before its
launch clock; a later clock leaf for those registers is what would be tried
next, in a base-layer revision. The tightest patched path runs from the lock
register through the new inverter and AND gate and the `int_clear` tree to
`u_loop.freq_word[18]` (+25.2 ps at SS by the flow's timer; sign-off's
worst setup path of the top is still the one above, +14.9 ps). The worst
paths of each level and of flat timing are in
`signoff/reports/*/worst_paths_1_3.txt`.

## What is closed and what is open

The figures of this section are of the layouts of commit d8e7f57 (runs
signoff-10, handoff-10 and release-7).

Closed:

* Sign-off of both levels: SIGNOFF PASS in `make signoff` (signoff-10) and
  in `signoff run --release` on its layouts (release-7), the tile with 29
  checks passed and the top with 32, the lock and the record compared. Nothing is pending
  (`signoff/pending` is empty). Among the checks: DRC, routing, static drop,
  LVS, equivalence, gate simulation, crossings, slack in both modes at every
  corner, clocks, electrical rules, coverage, mutants, faults, `[frozen]`,
  `levels` and the record.
* RTL of both levels: frozen at commit 83d93cb, with two changes since:
  commit 00ebfd2 (release 1.2, the `int_clear` release, its reason in the
  message) and commit ea5f1f4 (release 1.3, the short core reset and the
  integrator hold, their reasons in runs/release_1_3.rst). The tile's RTL is
  unchanged since b64472f.
* The two mends of 1.3 and their tests: the bench's `reset_core` run fails on
  1.2's RTL (the short pulses at cycle 12,408 with 1.2's reduction; every run
  but `freq` with 1.2's loop) and passes on 1.3's; the model's own check of
  the run stops on 1.2's integrator rule, where the pull-in from -44 degrees
  never locks. Bench (16 of 16), coverage (100 %) and mutants (27 of 30, 20
  of 20) of the top pass, and a fault that takes the hold out again fails
  the bench (sign-off's `faults` check, two faults).
* The metal-only patch of 1.2 and 1.3: 1.1 rebuilt from its commit equal to
  its release build by digest; 58 of 5,707 compare points changed between
  1.1's netlist and the resynthesised one; four spares used; the patched
  routed netlist gives the changed netlist's data function at all 3,852
  registers (`scripts/eco_map.py`); every cell, pin, supply wire and
  untouched net as in 1.1, and no rule violation of the router's check that
  1.1 does not have; M8, M9, V7 and V8 held; the top's `[frozen]` (ports,
  base layers, pins, pin order, outline and the held layers, 9 of 9),
  `equiv` against the resynthesised netlist and `rtl` against the new RTL
  pass; the tile's `[frozen]` against the rebuilt 1.1 tile keeps every item
  and every metal and via layer (26 of 26), its start that tile's DEF written
  as a database by openroad (`make frozen-start`).
* Every part of `make signoff` (24 of 24 in signoff-10): the 1.0 and 1.1
  rebuilds with 1.0's scan order and the tile's `[frozen]` start, the tile's
  digests against 1.1, the comparison and patch, the layout checks against
  1.1, both levels' sign-off, flat timing and the tile port table, the
  worst-path excerpts, clock insertion and skew across the hierarchy, the IR
  sum, the chain flush of both levels, gate simulation of the workload and of
  the `int_clear` release, the four-state check, the tile's own checks,
  utilization, floorplan, port reach, V4 spacing at every tile pin of the
  whole GDS, the comparison with 1.1 (`make frozen-compare`: ports,
  registers and every chain's order), cell and Vt counts, and the spare-cell
  report (top: 4 of 306 spares used, 302 left; tile: 168 left).
* The hand-off views of both levels (handoff-10): GDS, LEF, Liberty at SS, TT and
  FF, netlist, SPEF, the SDC of each level, mode and corner, and the tile's
  pin order. The hand-off SDC in a plain timer equals sign-off within 0.69
  ps, and every Liberty model of both levels agrees with flat timing within
  3 ps at every corner (worst 0.97 ps on the tile, 1.89 ps on the top). The
  tile's LEF abstract and pin order equal 1.1's byte for byte, and the top's
  abstract keeps 1.1's size, site and pins; its obstructions on M3, M4 and M6
  change over the patch (`make handoff-unchanged`).
* Spare cells in both levels (specification, "Spare cells"; where they stand:
  [doc/handoff.rst](doc/handoff.rst), "Spare cells").
* The three surviving top mutants change no output: bit 7 of the slip
  detector's re-arm compare is proved equivalent; the core reset's clear of
  `switch_delay` and the inverted clock of one tile's shadow clock gate are
  judged from the RTL on two proved properties of the configuration
  sequencer (`make formal`, reference model notes, "Sign-off of the bench").
* Every design-review finding and second-review case has its test or run
  (`doc/design_review.rst`).
* CI: `.ci/run` from a clean clone with an empty `HOME` passed in 974 s at
  6cdefa8, the documents of 1.3 (run ci-12), after 1,061 s at a5ccde6 (ci-10)
  and 1,370 s at 625c392 (ci-11) for 1.2; the later commits change documents
  and the run table only.

Open:

* The setup margins are 1.1's, smaller than 1.0's (table above); the top's
  worst path would need a base-layer change.
* 1.3's patch changes seven metal masks (M1 to M7) where 1.2's changed three:
  moving a load off the `int_clear` net takes out its old branch on M4, and
  a router held to M3 either climbed to the Pad layer or rerouted whole nets
  (runs/release_1_3.rst, "The patch").

Known limits, found by the model or the checks and listed so that nobody
relies on them:

* The slip detector follows the recovered phase, the true count the carrier.
  Out of lock the integrator is held, so a carrier that moves away from a
  loop that has lost lock shows in the true count and not in the detector.
  Stretches of low SNR no longer provoke slips (0/0 in 104 runs of
  `model/loopcheck.py stress`), so the stress run counts carrier excursions
  that the loop follows (reference model notes, "Slips").
* Out of lock the loop is first order, so from `FREQ_INIT` 0 it locks only at
  offsets up to about 2.5e-5 cycles per symbol with 16 tiles (1.5e-5 with
  12). A larger offset needs `FREQ_INIT` near it while the loop runs
  (specification, "Phase error and loop filter").
* A loop word nearer to pi per pair than the largest proportional term
  (`4 * N_TILES * KP` NCO units with the default offsets, 2,560 with 16 tiles)
  makes the slip detector count slips that did not happen, because `fw`
  changes sign from update to update and averages toward zero in the tracker
  (specification, "Slip detector").
* STATUS bit 2 comes from the core reset sampled by two `pclk` flops, so it
  can miss a core reset with `rst_n` low for less than nine `clk` periods
  (8,469 ps): such a reset is not refused on the bus, and STATUS and
  `SLIP_COUNT` can show ready, lock and the count from before it for up to
  89 ns (specification, "Resets").
* `SLIP_COUNT` can count during a pull-in after a core reset or a loss of
  lock; only the count of a locked loop means a slip, so software clears it
  once STATUS.lock is set (specification, "Slip detector").
* After a release of `CTRL.int_clear` the slip detector is blind until it
  re-arms, about `2**A * ln(|fw| / (pi/8))` pairs (5,679 at pi/2 per pair
  with A = 12), and longer when `FREQ_INIT` stands away from the loop's word;
  a `FREQ_INIT` more than `1/(16 * 2**A)` cycles per pair off can count a
  slip that did not happen (specification, "Slip detector").
* The top's `scan_in` ports feed the tiles with no register. The tile's
  budget gives 75 % of the period (706 ps) to the top's chain end as the
  tile's input delay, so the tile keeps 25 % (235 ps) for its own path
  (specification, "Tile port budgets").
* Mutant 16 (one tile's shadow clock gate on the inverted clock) shows with
  `scan_en` high, where every clock gate is open; the bench never raises
  `scan_en`, which is low in functional operation. Mutants 14 and 16 are
  judged on proved properties, not proved whole.
* Sign-off's deck reads 244 of the top's 1,216 windows a run; the rest of
  the die is not checked by it. The project's own V4 check at every tile pin
  of the whole GDS (`make pin-cuts`, a part of `make signoff`) covers the one
  rule that the deck once showed at the tiles' edges, and no other rule.

What sign-off's checks leave out, as their notes in the reports of signoff-10
say (both levels unless named; the checks pass with these notes):

* `lvs`: the kit has no LVS deck; the GDS's metal and vias are traced to the
  cells' pins and no device is extracted; at the top, the tiles are traced
  to their pins and not checked inside (the tile's own run checks them).
* `equiv` and `rtl` compare with `scan_en` = 0 and leave the `scan_out`
  ports out (the chain flush of both levels in `make signoff` exercises
  shift);
  `rtl` rests 200 of the top's 13,231 compare points (87 of the tile's
  9,375) on 20,000 random cycles instead of a proof.
* `drc`: the deck reads a share of the windows (above) and does not judge
  the markers of the rules that stock blocks break too (17 rules at the top,
  10 in the tile).
* `routing` holds nets with a non-default rule to the LEF's spacing, not to
  the rule's; `corners` uses one set of RC rules for the slow and the fast
  corner; `electrical` has no fanout limit, since neither Liberty nor the SDC
  sets one.
* `crossings` does not search the shift mode, takes an input timed against a
  clock as synchronous, checks structure only (Gray coding, pulse widths and
  the data's stability are left to the bench), and takes the listed reason
  for `rst_n` without verifying it.
* `power` leaves glitch power out (activity from a run without cell
  delays), and counts each tile with its own run's 12.74 mW; `ir` is static,
  with ideal supplies at the listed source points.
* The top's `slack` times the tiles by their Liberty views; flat timing
  (`make flat-timing`) times them in gates.
* `mutants` sets aside by rule, without proof, 96 (top) and 104 (tile)
  control mutants that change only a RAM's idle pins, unused reads, the
  order of words or scan mode, and draws others in their place.

## Changes since 1.2

Release 1.3 is a metal-only change of release 1.2, made as one patch of 1.1's
routed top for both releases (`flow/eco.mk`). The top keeps 1.1's cells in
1.1's places and the supply grid on M8 and M9; the tile is 1.1's byte for
byte.

| change | reason |
|---|---|
| `cpr_reduce`: `valid_level2`, the only centre register that samples a tile output's valid, is also held in reset while `tile_rst_n` is low (`rtl/cpr_reduce.sv`, `rtl/cpr_top.sv`) | A pulse on `rst_n` with no rising edge of `clk` in it gives two cycles of the core's reset, and the tiles clear two edges after the centre; the first valid bit then took a result that was in flight in the tiles, which went out at Q0 + 7 and into the cleared loop. The bench's `reset_core` now gives such pulses in mid-traffic (1, 300, 600 and 880 ps, one in a post-reset load, one that holds an edge); 1.2's reduction fails it at cycle 12,408. |
| `cpr_loop`: the integrator is held at `FREQ_INIT * 256` while the lock flag is clear, as with `CTRL.int_clear` (`rtl/cpr_loop.sv`; specification, "Phase error and loop filter") | During a pull-in from beyond the test-phase window the clipped error wound the integrator up, and after a core reset in mid-traffic the loop could settle at a false frequency, slip on and never lock (in the model, 5 of 80 starts with 16 tiles and 15 of 80 with 12). Held, the loop locked from all 160; `reset_core` now restarts the reference at -44 and +45 degrees after a core reset and expects lock and then no slip. |
| The specification states the width of a core reset (any), what a reset that the core-in-reset flag misses shows on the APB side, the pull-in (phases, pairs to lock, 12 and 16 tiles), that `SLIP_COUNT` can count during a pull-in, and the loop's reach from `FREQ_INIT` 0; the interface and the integration notes follow | Software must know to clear `SLIP_COUNT` once STATUS.lock is set, and that a larger frequency offset needs `FREQ_INIT` near it. |
| The change is made in metal: `scripts/eco_map.py` maps a group of registers that gain one input by one substitution (the loop's `int_clear` QN becomes `QN & lock` through one spare `AND2x2` beside the root of its tree, the lock driven by a spare `INVx2` beside its register), checks the whole patched routed netlist against the changed netlist register by register, and maps `valid_level2` onto one spare `AND2x2` | Four spares in all (`eco/1.3/spares.patch`); no flop, so no clock net changes. |
| The patch is routed on M2 to M7, with the detailed router's top layer there too; `[frozen]` and `make eco-checks` hold M8, M9, V7, V8 and the base layers | Taking a load off `int_clear`'s net takes out its old branch on M4; held to M3, the router either climbed to the Pad layer or rerouted whole touched nets below M4 (runs/release_1_3.rst, "The patch"). |
| The stress run gives three carrier excursions of 80 degrees at the reference level instead of a low-SNR burst; the `detect` run ends unlocked | With the integrator held out of lock, no low-SNR stretch of the model slips any more (0 of 104 runs); the excursions still make the detector count what the loop follows. |

## Changes since 1.1

Release 1.2 was a metal-only change of release 1.1 (commit 1b62712). The top
kept 1.1's cells in 1.1's places, and M4 to M9 with the vias V3 to V8; the
tile was 1.1's byte for byte, and so were the LEF abstracts of both levels.
`make base-1.1` rebuilds 1.1 from its commit, and the patch is a scripted
stage on its routed top (`flow/eco.mk`).

| change | reason |
|---|---|
| `CTRL.int_clear` leaves the slip detector disarmed (`rtl/cpr_slip.sv`: `armed_next` 0 instead of 1 in the clear's branch, the one RTL change); the usual rule re-arms it once its difference is within pi/8, about `2**A * ln(\|fw\| / (pi/8))` pairs after the release (5,679 at pi/2 per pair with A = 12; specification, "Slip detector") | Release 1.1's known limit: the clear sets the tracker without the advance by the frequency average, so the first update after a release sees the whole frequency word as its difference; 1.1's clear armed the detector, and a release above pi/4 per pair counted one slip on a loop that never slipped, which a system polling `SLIP_COUNT` takes as a fault. The bench's `freq` run (second part) and `detect` run now read `SLIP_COUNT` 0 after such a release, and `freq` counts a 70 degree excursion once after the re-arm; on 1.1's RTL both fail at that read (expected 0, read 1). |
| The change is made in metal: one spare `AO21x1` of the top (`spare_12_ao21x1_0`) computes `(old D & int_clear's QN) \| rst` into `u_slip.armed`, and five nets are routed again, their new wire on M2 and M3 (`eco/1.2/spares.patch`) | A block in production is fixed without new base layers. The spares of release 1.1 were placed for this kind of change. |
| The patch is routed in a scratch session read from 1.1's DEF, in which every other net is special, its wiring copied into special wires that the router holds; the five nets are then copied into 1.1's DEF (`flow/eco/1_patch.tcl`, `scripts/eco_splice.py`), and the router's rule check of the result is compared with 1.1's | Routed in the database itself (the first build of 1.2, commit 84d30e9), the router moved neighbours whenever the new wire was held below M4, and with M4 allowed it changed M4, V3 and five of the top's M4 obstructions in its LEF. Held this way, the patch keeps M4 and V3 and both LEF abstracts. |
| `make signoff` rebuilds 1.1 (`base-1.1`, equal to its release build by digest), resynthesises the changed RTL with 1.1's script in a patched copy of 1.1's sources (`eco/1.2/function.patch` in 1.2; since 1.3, `eco/1.3/function.patch`), compares it with 1.1's netlist register by register, writes the patch again and checks it against the committed one, applies it, and checks the layout against 1.1's (cells, untouched nets, masks) | The ECO is scripted from the RTL change to the routed layout, and `make signoff` rebuilds it from an empty `build/`. |
| Sign-off's `[frozen]` compares the top with the rebuilt 1.1 top (ports, base layers, pins, pin order, outline, layers M4 to M9 and V3 to V8 in 1.2; since 1.3, M8, M9, V7 and V8), and the tile with the rebuilt 1.1 tile (every item and layer), whose DEF openroad writes as the check's start database (`make frozen-start`, which reads it back as that DEF byte for byte) | The base layers and upper masks of 1.1 are kept. Given the tile's DEF as its start, signoff 1.6d refuses the check, since the untouched tile's DEF has the final DEF's content; laypnr's own database is not readable by the check's OpenROAD. |
| `make signoff` runs the V4 spacing check at the tiles' pins on the whole GDS (`make pin-cuts`) | Sign-off's deck reads a share of the top's windows; the check ran by hand on earlier release builds. |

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
| `make test` | model unit tests, the proofs of `make formal`, the port-reach check's own test, four-state x-check, function sign-off of both levels (design, bench, coverage, mutants), early sign-off of both levels (the top's synthesis reads the rebuilt 1.0 tile's view, so this also rebuilds release 1.0's tile), equivalence and chain flush of the stitched tile; the CI command (`.ci/run`, 16.2 minutes from a clean clone, run ci-12; 17.7 and 22.8 in ci-10 and ci-11) |
| `make signoff` | from an empty `build/`: the rebuilds of release 1.0 and 1.1 (`make base-1.1`, which fails unless 1.1 equals its release build by digest) with 1.0's scan-order check and the start database of the tile's `[frozen]` check (`make frozen-start`), the tile to GDS and its check against 1.1 (`make tile-unchanged`), the changed RTL resynthesised and compared with 1.1's netlist and the spare-cell patch written again (`make eco-patch`), the patched top to GDS with its reports and patched paths, the layout checks against 1.1 (`make eco-checks`), the whole sign-off of the tile and then of the top, then the project's own checks (flat timing with the tile port table, worst-path excerpts, clock insertion and skew across the levels, the IR sum, chain flush of both levels, gate simulation of the workload and of the `int_clear` release on the routed netlists, four-state check, tile checks, utilization, floorplan, port reach, V4 spacing at the tiles' pins (`make pin-cuts`), comparison with 1.1, cell and Vt counts, the spare-cell report); one summary in `build/signoff/summary.txt`; fails when any part fails (79 minutes on four threads in signoff-10, 159 in signoff-9; the top's sign-off took 43 and 83 minutes of them) |
| `make handoff` | hand-off views of both levels in `build/handoff/` from the layouts that `make signoff` signed off (needs its sign-off runs) |
| `make handoff-sdc-check`, `make handoff-liberty-compare` | the hand-off SDC in a plain timer against sign-off; each Liberty model against flat timing of its level |
| `signoff run signoff/cpr_tile.toml --release`, then `signoff run signoff/cpr_top.toml --release` | the release bars on each level, after `make signoff` (on four threads, the tile in 7 minutes and the top in 50, release-7; 13 and 82.5 minutes in release-6) |
| `make base-1.1`, `make base-1.0` | release 1.1 (commit 1b62712) rebuilt in `build/base-1.1/src`, a worktree of its own, and checked against the digests of its release build (`eco/1.2/base_1_1.sha256`); it reads release 1.0 (commit 2ae5f36), which `make base-1.0` rebuilds in `build/base-1.0/src` (together about 10 minutes) |
| `make eco-synth`, `make eco-compare`, `make eco-patch` | the changed RTL of 1.2 and 1.3 (`eco/1.3/function.patch` on a copy of 1.1's sources) synthesised by 1.1's script; its netlist compared with 1.1's register by register (`scripts/eco_compare.py`); the spare-cell patch written again from them and 1.1's routed top (`scripts/eco_map.py`, which also checks the patched routed netlist against the changed one at every register) and compared with `eco/1.3/spares.patch`; `make eco-function-patch` writes the function patch from the checkout (the generated bench vectors left out) |
| `make eco-checks`, `make eco-patched-paths` | the patched top against 1.1's: every cell, pin, supply wire and untouched net as in 1.1, wiring changed on M1 to M7 only, no router rule violation that 1.1 lacks, and the masks M8, M9, V7 and V8 held (`scripts/eco_check.py`, `scripts/gds_layers.py`); the slack of every path through a patched net at SS and FF in both modes |
| `make tile-unchanged`, `make handoff-unchanged` | the tile's netlists, layout and views, and the tile's LEF and pin order, against release 1.1's by digest; the top's LEF against 1.1's in size, site and pins, with its obstructions compared layer by layer (`scripts/lef_compare.py`) |
| `make port-reach`, `make pin-cuts`, `make frozen-compare`, `make worst-paths` | the port check on the routed top; V4 spacing at every tile pin in the top's GDS (`scripts/check_pin_cuts.py`); the comparison of both levels' registers and chains with 1.1; the worst-path excerpts of a signed-off build |
| `make frozen-start` | release 1.1's rebuilt tile DEF written as a database by openroad, the start of the tile's `[frozen]` check, read back and compared with that DEF byte for byte |
| `make formal` | the proofs behind the top's three surviving mutants (`tests/formal/`) |
| `make tile` | tile flow: synthesis, floorplan, scan, grid, placement, clock tree, routing, GDS, views, checks, pictures |
| `make top`, `make top-route` | release 1.1's routed top with the metal-only patch of 1.2 and 1.3, to GDS with its reports (and `make top` with the checks against 1.1); stages 1 to 10 of the top flow run in the rebuild of 1.1 |
| `make flat-timing` | flat timing of the whole block and the tile port table |
| `make verify` | chain flush and equivalence of both levels' last netlists |
| `make gatesim-workload`, `make gatesim-clear-release` | the workload, and the bench's `freq` run (whose second part releases `int_clear` at pi/2 per pair), on the routed netlists of the whole block, from five starts of the flops (about 25 s each) |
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
