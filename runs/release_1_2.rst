Release 1.2: the metal-only change, its release build signoff-6, its views handoff-6 and the release runs release-3
===================================================================================================================

Release 1.2 is commit 84d30e9, a metal-only functional change of release 1.1
(commit 1b62712): releasing ``CTRL.int_clear`` counts no slip. The RTL
changes by one constant (commit 00ebfd2); the top's layout is 1.1's routed
top with one spare cell reconnected and five nets routed again on M1 to M4;
the tile is 1.1's. Runs at four threads, in a clean clone of 84d30e9 placed
beside the project (so that sign-off finds and compares the lock), with an
empty ``build/``.

The change, test first
----------------------

The bench case was written before the change (commit 9b04e95): the second
part of the top bench's ``freq`` run clears ``SLIP_COUNT``, applies
``int_clear`` with ``FREQ_INIT`` 0x4006AF (pi/2 per pair above 1.02 times the
run's offset of 5e-5 cycles per symbol, where the loop stays locked, since a
quadrant per pair is invisible to the slicer), releases it and reads
``SLIP_COUNT``, which must be 0; once the detector has re-armed, the carrier
phase ramps by 70 degrees over 2,500 pairs, and ``SLIP_COUNT`` must then read
1, equal to the model's detector count (the tracker's lag passes 45 degrees
once; after its pi/2 move the lag stays between -44.9 and -10.3 degrees).

* On release 1.1's model (commit 9b04e95): the generator's own check fails,
  ``freq: the int_clear release with FREQ_INIT 0x4006af counted slips at clk
  [16501]``.
* The new vectors on release 1.1's RTL (``rtl/cpr_slip.sv`` of 1b62712 in a
  scratch copy, ``signoff run signoff/cpr_top.toml --only design,bench``):
  bench 14 of 16, ``freq`` fails at apb.hex line 17 (pclk cycle 1,599:
  ``PRDATA expected 00000000, got 00000001``), and ``detect`` fails the same
  way at its own ``int_clear`` release (line 13, pclk cycle 366).
* On the 1.2 RTL: bench 16 of 16.
* ``make gatesim-clear-release`` on 1.1's rebuilt routed netlists: all five
  starts fail at the same read; on 1.2's (part gatesim of signoff-6): all
  five pass.

The detector re-arms 5,296 pairs after the release in ``freq``; the model
test ``DetectorLimits.test_blind_time_after_a_release`` measures 5,679 pairs
at pi/2 per pair with ``A = 12`` and ``FREQ_INIT`` equal to the word, where
``2**A * ln(|d_0| / (pi/8))`` gives 5,679.3 (specification, "Slip
detector"). The ``detect`` run's expectation of one slip at its release
became none. Function sign-off of the top (``--only
lock,design,bench,coverage,mutants``): bench 16 of 16, coverage 100 %
(780 of 780 lines, 288 of 288 branches), mutants 27 of 30 and 20 of 20 with
the same three survivors as 1.1; the tile's unchanged (10 of 10, 100 %, 30
of 30 and 20 of 20). Model tests 45 pass; the model's own mutation list
(61 faults) is killed whole.

signoff-6: ``make signoff``
---------------------------

``make signoff`` in the clean clone of 84d30e9, from 01:59 to 03:54, 114
minutes of wall time. The summary (``runs/signoff_6_summary.txt``):
**21 of 23 parts pass; the tile's and the top's sign-off are OPEN.**

================  =======  =====================================================
part              verdict  what
================  =======  =====================================================
base-1.1          PASS     1.0 and 1.1 rebuilt from their commits; 1.0's scan
                           order; all 12 digests equal 1.1's release build
tile-flow         PASS     the tile to GDS and views
tile-unchanged    PASS     the tile's 8 files equal 1.1's by digest; the
                           patched top's DEF fails the same comparison
eco               PASS     resynthesis, comparison (1 point of 5,707 changed),
                           patch written again and equal to the committed one
top-flow          PASS     the patch applied, GDS, route report, patched paths
eco-checks        PASS     cells and untouched nets as 1.1; masks (below)
tile-signoff      OPEN     28 passed; open: frozen (the ``tool:`` row)
top-signoff       OPEN     31 passed; open: levels (the tile's run is OPEN)
flat-timing       PASS     every path and every tile port on both sides
worst-paths       PASS     the three excerpts, each equal to its figure
clock-tree        PASS     insertion 538.2 ps, skew 62.4 ps at SS, 32.9 at FF
ir-sum            PASS     VDD 2.614 %, VSS 2.784 % (limit 3 %)
scan-flush-tile   PASS     3 chains
scan-flush-top    PASS     52 chains
gatesim           PASS     workload and ``freq`` on the routed block, 5 starts
                           each, 0 slips
xcheck            PASS     four-state check
tile-checks       PASS     pins reached; spare flops aside, every flop on a chain
tile-utilization  PASS     57.92 % at the start, before the spare cells
top-floorplan     PASS     outline, aspect and channels
port-reach        PASS     inputs within 1.84 um, clock roots 5.08 um
frozen-compare    PASS     ports, registers and every chain as in 1.1; a cut
                           chain link fails
cells-vt          PASS     277,238 cells, SLVT 11.3 %
spares            PASS     top 1 used, 305 left; tile 168 left
================  =======  =====================================================

Every figure of both levels equals 1.1's (signoff-5) within 0.3 ps: setup at
SS tile +34.3 ps, top +14.9 ps (+14.867 against +14.858), flat +14.3 ps; top
at TT +132.1 ps (+132.4) and FF +189.3 ps; hold at FF tile +6.8, top +9.9,
flat +8.6 ps; shift setup top +524.1, flat +514.8 ps; the tile port table
line for line; clock insertion 538.2 ps, skew 62.4 and 32.9 ps; static drop
2.614 and 2.784 % summed; 221.00 mW at TT; 277,238 cells. The record check
passed on both levels. Excerpts: ``signoff/reports/cpr_tile/signoff_6.txt``,
``signoff/reports/cpr_top/signoff_6.txt``; worst paths
``signoff/reports/*/worst_paths_1_2.txt``; clock report
``runs/signoff_6_clock_report.txt``.

The patch
~~~~~~~~~

``scripts/eco_compare.py`` compared 1.1's synthesized netlist with the one of
the changed RTL (1.1's script in a copy of 1.1's sources with
``eco/1.2/function.patch``) at 5,707 compare points (3,980 register and
clock-gate pins, the tiles' inputs and the outputs) on 16,384 random patterns
at the same cut points: one differs, ``u_slip.armed``'s data pin (4,094
patterns; cones of 182 and 190 gates over the same 63 inputs); none is in one
netlist only (``runs/signoff_6_eco_compare.txt``). On 1.1's netlist against
itself the comparison finds no change and fails, as it must.
``scripts/eco_map.py`` found the new function as ``(old D & int_clear's QN)
| rst`` on every pattern, one ``AO21x1``, and wrote ``eco/1.2/spares.patch``:

* used: ``spare_12_ao21x1_0`` (cluster 12, at 198.774, 79.920 um);
* broken: ``_40648_/Y`` from ``_24030_``; the spare's ``A1``, ``A2`` and
  ``B`` from ``spare_12_tie_lo``;
* made: new net ``eco_1_2_1`` from ``_40648_/Y`` to the spare's ``A1``;
  ``A2`` to ``net1004`` (``u_slip.int_clear``'s QN through
  ``rebuffer1004``); ``B`` to ``net1074`` (a leaf of the core reset's tree);
  the spare's ``Y`` to ``_24030_``, the data net of ``u_slip.armed``.

The taps were taken where their wiring lies on M1 to M4: the nearest copy of
``int_clear``'s QN (``_03794_``) runs on M5 by the spare, and a trial on it
added a via to M5 (V4 changed). A trial that took the touched nets' wires out
whole changed M5 to M7 and V4 to V6; ``flow/eco/1_patch.tcl`` keeps them and
lets the router take out only the pieces that no longer serve. No gate is
left without a load: ``_40648_`` now drives the spare.

``scripts/eco_check.py`` (``runs/signoff_6_eco_check.txt``): 96,570 cells
with masters, places and orientations as in 1.1; pins, supply nets,
blockages, rows and tracks as in 1.1; 5 of 35,137 nets changed, all named by
the patch, with wiring removed on M1 to M3 and V1, V2, and added on M1 to M4
and V1 to V3; none above M4. ``scripts/gds_layers.py`` on 1.1's GDS against
1.2's (``runs/signoff_6_eco_masks.txt``): M1 (0.002 um2 of XOR), M2 (0.081),
M3 (0.164), M4 (0.155), V1, V2 and V3 changed; V0, M5 to M9, V4 to V8, the
pins and labels held; the 96,570 cell placements and the 216 cell layouts
the same. Sign-off's ``[frozen]`` of the top against the rebuilt 1.1 top: 15
of 15 items pass (ports, base layers, pins, pin order, outline, and the
layers M5 to M9 and V4 to V8); figures: 0 cells added, removed, resized or
moved. ``equiv`` against the resynthesised netlist and ``rtl`` against the
1.2 RTL pass.

Paths through the patched nets (``flow/eco/2_patched_paths.tcl``, the
flow's timer on the route report's extraction;
``runs/signoff_6_eco_patched_paths.txt``):

=============  =====  ============  ==========  ================================
net            mode   setup SS ps   hold FF ps  setup endpoint
=============  =====  ============  ==========  ================================
``eco_1_2_1``  func   +78.7         +90.9       ``u_slip.armed``/D
``_24030_``    func   +78.7         +62.7       ``u_slip.armed``/D
``net1004``    func   +358.9        +62.7       ``u_slip.st_slip_count[6]``/D
``net1074``    func   +211.8        +175.0      ``u_in.u_cg_data.u_icg``/ENA
``eco_1_2_1``  shift  +9,137.7      +90.9       ``u_slip.armed``/D
``_24030_``    shift  +9,137.7      +62.7       ``u_slip.armed``/D
``net1004``    shift  +9,417.9      +62.7       ``u_slip.st_slip_count[6]``/D
``net1074``    shift  +9,270.8      +175.0      ``u_in.u_cg_data.u_icg``/ENA
=============  =====  ============  ==========  ================================

No spare flop is used, so no clock net changed; insertion and skew across the
hierarchy were measured again and equal 1.1's (538.2 ps; 62.4 ps at SS,
32.9 ps at FF). Spare report after the patch (``runs/signoff_6_spares.txt``):
the top has 22 clusters and 306 spare gates and flops, 1 used and 305 left
(21 ``AO21x1`` left); the tile 12 clusters, 168 left.

[frozen] of the tile
~~~~~~~~~~~~~~~~~~~~

The tile's configuration keeps every item (ports, netlist, clock tree, logic,
placement, base layers, pins, pin order, outline) and every metal and via
layer against the rebuilt 1.1 tile. signoff 1.6d stops the check with
``frozen.start is the final layout itself``: the start's DEF has the content
of the final DEF, since the tile is 1.1's byte for byte. A copy of the start
in another folder gave the same error, and the start's database (laypnr's
.odb) is not readable by the check's OpenROAD (``incompatible database schema
revision``). The item stands in ``signoff/pending`` as a ``tool:`` row, and
``make tile-unchanged`` stands in: the tile's synthesized netlist, DEF,
netlist, GDS and views at SS, TT and FF equal those of 1.1's release build by
digest (``eco/1.2/base_1_1.sha256``). The tile's run is therefore OPEN, and
the top's ``levels`` check, which needs the tile's run to say PASS, leaves
the top OPEN (``fail cpr_tile: build/signoff/cpr_tile/report.json says
OPEN``).

release-3: ``signoff run --release``
------------------------------------

In the same clone at 84d30e9, on the layouts of signoff-6:

* ``signoff run signoff/cpr_tile.toml --release --out build/release/cpr_tile``:
  **SIGNOFF FAIL cpr_tile, 28 passed; failed: frozen** (the release bars
  allow no open item), 610 s; every other check passed, the lock and the
  record compared.
* ``signoff run signoff/cpr_top.toml --release -D
  tile_signoff=build/release/cpr_tile --out build/release/cpr_top``:
  **SIGNOFF FAIL cpr_top, 31 passed; failed: levels** (``fail cpr_tile:
  build/release/cpr_tile/report.json says FAIL``), 63.6 minutes; every other
  check passed, among them ``[frozen]`` (15 of 15), ``equiv``, ``rtl``,
  ``faults`` and the record (18 of 18), the lock compared.

Every figure equals signoff-6's. Excerpts:
``signoff/reports/cpr_tile/release_3.txt``,
``signoff/reports/cpr_top/release_3.txt``.

handoff-6: the views and their checks
-------------------------------------

In the same clone, after ``make signoff``: ``make handoff`` wrote the views of
both levels in 45 s. ``make handoff-sdc-check``: **PASS**, every hand-off SDC
in plain OpenSTA within 0.69 ps of sign-off (the tile's setup at TT).
``make handoff-liberty-compare``: **PASS**, 0 rows beyond 3 ps on either level
at any corner; the worst rows are 1.1's: the tile -0.89, -0.97 and -0.89 ps
(``res_sym[93]`` earliest output) and the top +1.89, +1.34 and +1.14 ps
(``scan_out`` latest outputs) at SS, TT and FF.

Against release 1.1's hand-off (handoff-5, the 1.1 release build's
``build/handoff``): the tile's LEF and its pin order are the same byte for
byte. The top's LEF (``scripts/lef_compare.py``,
``runs/handoff_6_lef_compare.txt``) has the same class, size, site and pins,
and the same obstructions on every layer but M4, where 5 of 16,249
rectangles are replaced by 6 inside 198.1 to 200.0 by 69.2 to 81.4 um: the
abstract draws the M4 wiring there, and the patch added M4 wire in that box.
The LEF is therefore not unchanged from 1.1, as release 1.2 asked: it
differs in these M4 obstructions alone. The M2 and M3
obstructions did not change although the patch's wires changed there (the
abstract merges those layers' shapes), so a patch on M1 to M3 alone would
likely keep the LEF as 1.1's. One trial after the release runs held the new
net to M2 and M3 and chose the taps for M3 (``scripts/eco_map.py --top-layer
3``, ``ECO_LAYERS=M2-M3``): the register net's new branch still took M4, and
the router moved the neighbouring net ``net3446``, which
``scripts/eco_check.py`` refused. A patch that keeps to M3 is the next try. The hand-off checks ran
once by hand beside the top's release run and again in the release script
afterwards, with the same results.

New project checks, each seen to fail on a bad input
----------------------------------------------------

* ``scripts/release_digest.py`` (``make base-1.1``, ``make tile-unchanged``):
  the patched top's DEF against 1.1's digest fails, in every run of
  ``make tile-unchanged``.
* ``scripts/eco_compare.py``: 1.1's netlist against itself with
  ``--expect-change`` fails, in every run of ``make eco-compare``.
* ``scripts/eco_check.py --top-layer 4``: fails on the trial whose tap added a
  via to M5 (``wiring changed above M4: M5 VIA45``, trials-1.2).
* ``scripts/gds_layers.py``: with M4 named as held, on 1.1's GDS against
  1.2's, fails (``changed although held: M4``).
* ``scripts/spare_report.py``: on release 1.0's top, which has no spare,
  fails (``no spare cell``).
* ``scripts/lef_compare.py``: on the top's LEF of 1.2 against 1.1's, reports
  the M4 difference and fails (above); on the tile's, passes.

Other runs
----------

* ci-6: ``.ci/run`` from a clean clone of 84d30e9 with an empty ``HOME``:
  pass in 1,087 s (18.1 minutes).
* ci-7: ``.ci/run`` from a clean clone of f51527e (the documents of 1.2,
  ``make handoff-unchanged`` and ``scripts/lef_compare.py`` beside 84d30e9)
  with an empty ``HOME``: pass in 1,034 s (17.2 minutes).

What failed or was not run
--------------------------

* Neither level reached SIGNOFF PASS, for the reason above; the release runs
  fail on the same item.
* Sign-off's DRC deck ran on 244 of the top's 1,216 windows and 36 of the
  tile's 49, as before. The project's own V4 check at every tile pin
  (``scripts/check_pin_cuts.py``) was not run on 1.2's GDS; V4 is held from
  1.1, where it found 0 pairs under 33 nm.
* The patched paths are timed by the flow's timer; sign-off's slack check
  times every path of the top, these among them, and passed.
