Release 1.3: two mends of the core as a metal-only change, its release build signoff-10 and its views handoff-10
================================================================================================================

Release 1.3 is commit d8e7f57. It mends two defects of release 1.2 in the
core, and it is made in metal: the top's layout is 1.1's routed top with the
patch of 1.2 and 1.3 (``eco/1.3/spares.patch``), four spare cells in use,
sixteen nets routed again; the tile is 1.1's. The RTL changes in three files
(commit ea5f1f4). Runs at four threads, in a clean clone placed beside the
project (so that sign-off finds and compares the lock), with an empty
``build/``.

The defects and their tests
---------------------------

A short core reset let a stale pair out. A pulse on ``rst_n`` with no rising
edge of ``clk`` in it gives two cycles of the core's reset (the plain flop of
``cpr_rst_sync``), three when it holds one edge. The tiles take their reset
two registers after it (``tile_rst_n`` in ``cpr_top``, then ``rst_n_edge``
in ``cpr_tile``) and clear two edges after the centre. With two cycles, the
reduction's first valid bit left reset at the edge at which it sampled a
``res_valid`` that the tiles had not cleared yet, and a pair from before the
reset went out on ``m_axis`` at Q0 + 7 and into the loop after the loop's
registers had cleared. Fix: ``valid_level2`` of ``cpr_reduce`` is also held
in reset while ``tile_rst_n`` is low. No other stage takes data from a stage
that leaves reset later than itself: the level-2 data registers of the
reduction can load the stale result at that edge, but their valid bit is 0
and the next level's clock gate stays shut; every stage from ``cpr_perr`` to
``cpr_slip`` shares the centre's reset; the handshake senders are not cleared
by a core reset alone, by design. The core-in-reset flag samples the reset
with two ``pclk`` flops and can miss a reset shorter than about a ``pclk``
cycle; the specification ("Resets") and the integration notes now say what
the APB side shows then (the model's bound: ``rst_n`` low for 8,469 ps or
more is always seen).

After a core reset the loop could settle at a false frequency. During a
pull-in from beyond the test-phase window the error is clipped at the
window's edge, the integrator kept adding ``KI`` times it, and the loop could
overshoot past pi/4 and come to rest at a frequency at which the error
averages to zero over each quadrant it slips. Fix: the integrator is held at
``FREQ_INIT * 256`` while the lock flag is clear, as with ``int_clear``
(specification, "Phase error and loop filter"); the slip detector is
unchanged.

Both tests are parts of the top bench's ``reset_core`` run (the bench holds
at most twelve runs, and it had twelve):

* From ``clk`` 12,000, a pair in every cycle and ``rst_n`` pulses of 300, 1,
  880 and 600 ps between two rising edges, one of 100 ps in the last one's
  post-reset load and one of 500 ps that holds an edge, each checked cycle by
  cycle against the model and, after the load, against a second model run
  started from reset.
* From ``clk`` 21,100, two core resets in mid-traffic, each followed by the
  reference stimulus restarted at a fixed carrier phase (seed 1 at -44
  degrees, seed 3 at +45): STATUS must read 0x3 after the lock, and
  SLIP_COUNT, cleared then, 0 about 3,270 pairs later.

Results on the RTL of release 1.2 (commit f6c4659) with the new vectors
(``signoff run --only bench``): 11 of the 12 runs fail at their first output
after the loop updates differ (``workload`` at cycle 238, ``reset_core`` at
cycle 238), and ``freq`` passes. With 1.2's reduction alone put back into the
new RTL (the loop mended), only ``reset_core`` fails, at the first short
pulse::

    fail run/test=reset_core: BENCH FAIL cycle 12408: m_axis expected tvalid 0
    tdata 00000000000000, got tvalid 1 tdata f8dc3b3f6d8141

(Q0 is 12401.) With the model's integrator rule put back to 1.2's, the run's
own generator stops at the first STATUS read after the pull-in from -44
degrees (``read 0x020 at pclk 3046: PRDATA 0x1, expected 0x3``): the loop
never locks. On the new RTL every run passes (``signoff run --only
lock,design,bench``: 16 of 16 items, 2.0 symbols per cycle, 0 slips, latency
15).

Pull-in figures of the model (``model/loopcheck.py restart``, 2,000 pairs of
traffic, a core reset, the reference restarted at 5 to 45 degrees, either
sign, seeds 1 to 4, 100,000 pairs):

===========  ===========  =====================  =================================
tiles        locked       pairs to lock          slips counted
===========  ===========  =====================  =================================
16           80 of 80     1,143 to 24,983        0 in the pull-in, 0 in 30,000
                                                 pairs after the lock
12           80 of 80     1,202 to 54,381        0 and 0
16, rule     75 of 80     -                      196 to 366 in the 5 that never
of 1.2                                           locked
12, rule     65 of 80     -                      as above, in 15
of 1.2
===========  ===========  =====================  =================================

What the hold costs is in the specification and the README: out of lock the
loop is first order, so from ``FREQ_INIT`` 0 it locks only at offsets up to
about 2.5e-5 cycles per symbol with 16 tiles (1.5e-5 with 12), and a larger
offset needs ``FREQ_INIT`` near it while the loop runs. Low-SNR stretches no
longer provoke slips (0 of 104 ``stress`` runs of the model), so the bench's
``stress`` run now counts three carrier excursions that the loop follows.

The patch
---------

``scripts/eco_compare.py`` finds 58 of 5,707 compare points changed between
1.1's netlist and the one of the changed RTL, synthesised by 1.1's script:
``u_slip.armed`` (release 1.2), ``u_reduce.valid_level2``, and the 56
registers of the integrator and the frequency word. ``scripts/eco_map.py``
maps them onto spares of 1.1's routed top:

* ``u_slip.armed``: ``(old D & int_clear's QN) | rst``, one ``AO21x1``
  (``spare_12_ao21x1_0``), the cell of 1.2.
* ``u_reduce.valid_level2``: ``old D & tile_rst_n``, one ``AND2x2``
  (``spare_2_and2x2_0``).
* The 56 registers gain the same input, the lock flag, and each new function
  is the old one with the loop's ``int_clear`` replaced by
  ``int_clear | !lock``. The script now tries such a group first as one
  substitution: a register output ``r`` replaced at its loads by one spare
  over ``r`` and one signal, taken only if the old cones so evaluated give
  every new function on all 16,384 patterns. Here ``int_clear``'s QN drives
  one buffer, the root of its tree; ``spare_15_and2x2_0`` beside it computes
  ``QN & lock`` and takes that load, and the scan input that the tree fed
  (``u_loop.integrator[8]``) moves to the QN itself, so the chain shifts the
  register as before. Mapped per register instead, the low eight bits of the
  integrator took eight ``AND2x2`` and two inverters up to 166 um away.
* The lock comes from ``u_slip.lock``, 88 um from the spare: a spare
  ``INVx2`` 16 um from that register (``spare_17_invx2_0``) drives it from
  the register's own QN. Through ``_25693_``, the register's own inverter,
  with the spare beside the lock register, the path missed by 12.5 ps at SS;
  with the ``INVx2`` it met by 10.2 ps on M2 and M3, and a ``BUFx4`` after
  ``_25693_`` missed by 43.2 ps (the flow's timer, ``make
  eco-patched-paths``).

The script also evaluates the whole patched routed netlist in functional
mode: every one of its 3,852 registers gives the changed netlist's data
function on every pattern.

Routing layers. 1.2's patch held every touched net's new wire to M2 and M3
and kept M4 to M9. 1.3's cannot: taking a load off ``int_clear``'s net takes
out that net's old branch to it, which ran on M4. Three routings were tried
in the scratch session (``flow/eco/1_patch.tcl``), each judged by
``make eco-checks``:

==============================  =================================================
detailed router                 result
==============================  =================================================
global route on M2 to M3, no    one touched net (``_08246_``, then ``net18500`` in
top layer of its own            a second trial) climbed over a blockage up to the
                                Pad layer, which the extraction cannot read
global route on M2 to M3, top   whole touched nets rerouted below M4: M4 to M7
layer M3                        and V3 to V6 changed, up to 118 pieces of a net
global route and top layer M7   kept: new and old wire on M1 to M7, M8, M9, V7
(``ECO_TOP_LAYER`` 7)           and V8 held; the lock path +25.2 ps at SS
==============================  =================================================

The masks that change are therefore M1 to M7 and V1 to V6; M8, M9, V7 and V8
(the supply grid), every base layer, the pins and the outline are 1.1's.
Sign-off's ``[frozen]`` keeps ports, base layers, pins, pin order, outline and
M8, M9, V7, V8 (9 items).

signoff-10: ``make signoff`` (commit d8e7f57), the release build
----------------------------------------------------------------

``make signoff THREADS=4`` in a clean clone of d8e7f57 with an empty
``build/``: ``make signoff: PASS, all 24 parts pass`` in 79 minutes (the
top's sign-off 43 of them, the tile's 8). The summary is
``runs/signoff_10_summary.txt``; the report excerpts are
``signoff/reports/*/signoff_10.txt`` and the worst paths
``signoff/reports/*/worst_paths_1_3.txt``.

* Tile: SIGNOFF PASS, 29 passed; ``[frozen]`` 26 of 26 against the rebuilt
  1.1 tile; every figure equal to signoff-9's (setup +34.3 ps at SS, hold
  +6.8 ps at FF, 12.74 mW).
* Top: SIGNOFF PASS, 32 passed; ``[frozen]`` 9 of 9 (ports, base layers,
  pins, pin order, outline, M8, M9, V7, V8; 0 cells added, removed, resized
  or moved, 16 nets rerouted); ``equiv`` against the resynthesised netlist
  and ``rtl`` against the new RTL (200 of 13,231 compare points on random
  cycles, 260 in signoff-9); bench 16 of 16, gate simulation 24 of 24,
  coverage 100 %, mutants 27 of 30 and 20 of 20, ``faults`` 2 of 2, the record
  18 of 18. Setup +14.9 ps at SS (+14.865 against +14.868 in signoff-9), hold
  +9.9 ps at FF, shift setup +524.1 ps, 221.00 mW, static drop 1.89 %; the
  DRC deck read 244 of 1,216 windows and judged 0 markers.
* The project's parts: 1.1 rebuilt equal to its release build by digest; the
  tile's eight files equal 1.1's; the comparison (58 of 5,707 points) and
  the patch written again equal to ``eco/1.3/spares.patch``; the layout
  checks against 1.1 (``runs/signoff_10_eco_check.txt``: every cell, pin,
  supply wire and untouched net as in 1.1, 16 nets changed, all named by the
  patch, no wiring above M7 changed, 18 router violations in 1.1 and 17
  patched, none new; ``runs/signoff_10_eco_masks.txt``: M1 to M7 and V1 to
  V6 changed, M8, M9, V7, V8 held); flat timing with every path and tile port
  met (``runs/signoff_10_tile_ports.txt``); clock insertion 538.2 ps and skew
  62.4 and 32.9 ps (``runs/signoff_10_clock_report.txt``); the IR sum 2.614
  and 2.784 %; the chain flush of both levels; gate simulation of the
  workload and of the ``int_clear`` release on the routed netlists of the
  whole block from five starts, 0 slips; the four-state check; the tile's
  checks and utilization; floorplan; port reach 1.84 um; V4 pairs at the
  tiles' pins 0; the comparison with 1.1's registers and chains; cell and Vt
  counts; the spare report (``runs/signoff_10_spares.txt``: 4 of the top's
  306 used, 302 left).

Figures that moved from signoff-9, all within the run's own margins:

====================================  ============  ============
figure                                signoff-9     signoff-10
====================================  ============  ============
top setup at SS (sign-off)            +14.868 ps    +14.865 ps
top shift setup at SS (sign-off)      +524.139 ps   +524.146 ps
flat: top to tile, setup at SS        43.9 ps       42.7 ps
tile port ``scan_in``, top side       +5.3 ps       +4.1 ps
setup
tile port ``res_valid``, top side     +47.2 ps      +65.6 ps
hold
worst patched path, setup at SS       +74.1 ps      +25.2 ps
(flow's timer)
worst patched path, hold at FF        +64.0 ps      +24.3 ps
spares used, top                      1             4
====================================  ============  ============

The path from tile 0's ``res_valid`` to ``valid_level2`` now passes the spare
``AND2x2``, one gate more, which the hold figure shows. The 1.2 ps on
``scan_in`` comes with the top's new extraction; its cause was not traced.

release-7: ``signoff run --release``
------------------------------------

On the layouts of signoff-10, in the clean clone, after handoff-10: the tile
``signoff run -j 4 signoff/cpr_tile.toml --release --out
build/release/cpr_tile`` gave SIGNOFF PASS, 29 passed, in 429 s, and the top,
with ``-D tile_signoff=build/release/cpr_tile`` so that ``levels`` reads the
tile's release run, SIGNOFF PASS, 32 passed, in 2,985 s, the lock compared.
Every verdict and figure equals signoff-10's (excerpts in
``signoff/reports/*/release_7.txt``).

handoff-10: the views and their checks
--------------------------------------

``make handoff handoff-sdc-check handoff-liberty-compare handoff-unchanged``
on signoff-10 in the clean clone. The views were built in under a minute.
The SDC check passes within 0.69 ps (the tile's setup at TT), and the Liberty
compare passes on both levels at SS, TT and FF with 1.1's worst rows (the
tile -0.97 ps at ``res_sym[93]``, the top +1.89 ps at ``scan_out[22]``).

``handoff-unchanged`` held both levels' LEF and the tile's pin order to 1.1's
digests, as it did for 1.2, and failed on the top's LEF::

    equal      build/handoff/cpr_tile.lef ee2f782eab6fe91b
    DIFFERENT  build/handoff/cpr_top.lef 312e785b2997b759
    equal      build/handoff/cpr_tile_pins.txt adc43971edce84c2
    release_digest: FAIL

The top's abstract obstructs every layer where the block has shapes, and
1.3's patch changes M3 to M7. The target now holds the tile's LEF and pin
order to 1.1's digests and the top's abstract to 1.1's size, site and pins
(``scripts/lef_compare.py``), against 1.1's abstract written from the rebuilt
1.1 top (``flow/eco/base_lef.tcl``, which must equal handoff-5's LEF by
digest, and does); it fails on a copy with one pin moved. Run again on the
views of handoff-10 it passes: the tile's two files equal, the top's size,
site and pins the same, and 51 obstructions on M3, M4 and M6 replaced by 37
in three boxes over the patch (``runs/handoff_10_lef_compare.txt``).

Pictures
--------

``doc/img/cpr_top_routed.png`` was drawn again from signoff-10's layout. The
close-up of the patch (``doc/img/cpr_top_eco_closeup.png``) spans the four
spares, 75 x 201 um; with every other wire in the window drawn in grey, as
for 1.2, ImageMagick had not turned the 51 MB SVG into PNG after 30 minutes,
so the close-up now draws the cells and the touched nets only
(``scripts/eco_picture.py --no-other-wires``).

What failed or was not run
--------------------------

* Six routings of the patch (runs eco13-1 to eco13-6 in ``runs/runs.csv``)
  before the one released; two stopped at the extraction on a net routed on
  the Pad layer, one failed ``make eco-checks`` with M4 to M7 changed by
  whole rerouted nets, and two missed timing on the lock path. Each is in the
  section "The patch".
* ``make handoff-unchanged`` failed on the top's LEF in its first run of
  handoff-10 (above); the target changed and passed.
* 1.3's layout is compared with 1.1's (``[frozen]``, ``make eco-checks``, the
  masks), not with 1.2's release layout, whose build is not kept. The patch
  routes 1.2's nets again with 1.3's: ``u_slip.armed`` takes the same spare,
  and its ``A2`` input now taps ``u_slip.int_clear``'s QN net ``_03794_``
  where 1.2 tapped a buffered copy (``net1004``).
* The bench has one size, ``N_TILES`` 16, so neither new part of
  ``reset_core`` runs with 12 tiles in the bench. The pull-in with 12 tiles
  is the model's (80 of 80 starts locked). The short pulses were run with 12
  tiles in a scratch copy of the RTL, bench and model, outside the
  repository, on an earlier layout of the run: they passed on the new RTL
  and failed on 1.2's at cycle 12,408.
* The integrator sees the lock flag of the update before, or of the one
  before that when the pairs came back to back (specification, "Phase error
  and loop filter"); the rule follows the pipeline and is in the model and
  its tests (``IntegratorHold``), not a choice made for the loop.
* The held loop reaches less far from ``FREQ_INIT`` 0 than 1.2's did (2.5e-5
  against at least 1e-4 cycles per symbol with 16 tiles), and the ``detect``
  run now ends unlocked, since its excursions start before the lock. Ramps of
  90 degrees over 1,500 to 2,000 pairs at 42, 36 and 33 dB counted 1 to 3
  true slips a run in the model against 0 to 3 with 1.2's rule; such ramps
  lie far beyond the frequency step that the specification allows and were
  not examined further.
* No test pattern was simulated on the 1.3 netlists beyond the chain flush
  of both levels and the bench in gates; the patch moved one scan input
  (``u_loop.integrator[8]``) onto the QN that fed it through two buffers,
  and the chain flush and ``make frozen-compare`` pass.
* ``make function-checks`` passed on the merged tree before the release
  build (both levels: design, bench, coverage, mutants), and ``.ci/run`` from
  a clean clone of 6cdefa8 (the documents of 1.3) with an empty ``HOME``
  passed in 974 s (run ci-12).
