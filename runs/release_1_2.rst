Release 1.2: the metal-only change, its release build signoff-9, its views handoff-9 and the release runs release-6; the earlier builds (signoff-8, handoff-8, release-5; signoff-7, handoff-7, release-4; signoff-6, handoff-6, release-3)
===========================================================================================================================================================================================================================================

Release 1.2 is commit a5ccde6, a metal-only functional change of release 1.1
(commit 1b62712): releasing ``CTRL.int_clear`` counts no slip. The RTL
changes by one constant (commit 00ebfd2); the top's layout is 1.1's routed
top with one spare cell reconnected and five nets routed again, their new
wire on M2 and M3; the tile is 1.1's. Its release build signoff-9 and its
release runs release-6 signed off both levels. The first release build of
the same commit (signoff-8, handoff-8, release-5) passed ``make signoff``
and the tile's release run; a stop of the machine ended the top's release
run before a verdict, and the build was lost with the machine, so signoff-9
made it again from a new clean clone.

Two earlier builds of the same change, of other commits, are recorded in the
later sections.
The first, commit 84d30e9 (runs signoff-6, release-3, handoff-6), routed the
patch in the routed database with M4 allowed; it changed M4 and V3 and five
of the top's M4 obstructions in its LEF. The second, commit bbd322d (runs
signoff-7, release-4, handoff-7), routed the patch in a scratch session in
which every other net is held, on M1 to M3; its layouts are signoff-8's byte
for byte. In both, the tile's ``[frozen]`` check stopped on its DEF start
(``frozen.start is the final layout itself``) and left both levels open.
Commit a5ccde6 gives that check its start as a database (below) and adds the
V4 check at the tiles' pins to ``make signoff``; it changes no layout.
Runs at four threads, in clean clones placed beside the project (so that
sign-off finds and compares the lock), with an empty ``build/``.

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

signoff-9: ``make signoff`` (commit a5ccde6), the release build
---------------------------------------------------------------

``make signoff THREADS=4`` in a new clean clone of a5ccde6 beside the
project, with an empty ``build/``, from 11:47 to 14:27, 159 minutes of wall
time, with nothing else running. The summary lists **all 24 parts pass**
(``make signoff: PASS, all 24 parts pass``; ``runs/signoff_9_summary.txt``), part for part the same table as
signoff-8's (``runs/signoff_8_summary.txt``). Excerpts:
``signoff/reports/cpr_tile/signoff_9.txt``,
``signoff/reports/cpr_top/signoff_9.txt``.

* Tile: **SIGNOFF PASS, 29 passed** (17.5 minutes); ``[frozen]`` 26 of 26,
  each item with 0 changes.
* Top: **SIGNOFF PASS, 32 passed** (82.8 minutes; 55.8 in signoff-8, whose
  build ran beside ci-10); ``levels``, ``[frozen]`` 17 of 17, ``equiv``,
  ``rtl``, ``faults`` and the record pass, the lock compared.

Against signoff-8, as read from the files of this run and those committed
from signoff-8 and signoff-7: every check's verdict line and item count, and
the figures line of each level, are the same; the patched-path table, the
layout checks against 1.1 (``eco_check``), the mask comparison, the register
comparison, the clock report, the tile port table, port reach (1.84 um) and
the V4 check at the tiles' pins (0 pairs) are the same files. The worst-path
excerpts are the same files but for the digest of the sign-off extraction of
each level (same size; a SPEF carries the time it was written in its
``*DATE`` line); the netlists read there, and the flow's extraction of both
levels that flat timing reads, have the digests recorded in signoff-8's. The committed worst-path excerpts
(``signoff/reports/*/worst_paths_1_2.txt``) are now signoff-9's. The DEF and
GDS of signoff-8 were lost with its build, so they are not compared by
digest; ``make base-1.1`` and ``make tile-unchanged`` passed again, so the
start and the tile equal 1.1's release build by digest.

release-6: ``signoff run --release``
------------------------------------

In the same clone at a5ccde6, on the layouts of signoff-9, after handoff-9
(the tile's run began beside the last two hand-off checks):

* ``signoff run -j 4 signoff/cpr_tile.toml --release --out
  build/release/cpr_tile``: **SIGNOFF PASS cpr_tile, 29 passed**, 790 s;
  ``[frozen]`` 26 of 26, the lock and the record compared. Every verdict line
  and the figures equal release-5's.
* ``signoff run -j 4 signoff/cpr_top.toml --release -D
  tile_signoff=build/release/cpr_tile --out build/release/cpr_top``:
  **SIGNOFF PASS cpr_top, 32 passed**, 4,947 s (82.5 minutes); ``levels``
  reads the tile's release run as PASS, ``[frozen]`` 17 of 17, ``equiv``,
  ``rtl``, ``faults`` and the record (18 of 18) pass, the lock compared.
  Every verdict line and the figures equal signoff-9's.

Excerpts: ``signoff/reports/cpr_tile/release_6.txt``,
``signoff/reports/cpr_top/release_6.txt``.

handoff-9: the views and their checks
-------------------------------------

In the same clone, after ``make signoff``: ``make handoff`` wrote the views of
both levels in 55 s. ``make handoff-sdc-check``: **PASS**, every hand-off SDC
in plain OpenSTA within 0.69 ps of sign-off (the tile's setup at TT).
``make handoff-liberty-compare``: **PASS**, 0 rows beyond 3 ps on either level
at any corner; the worst rows are 1.1's and handoff-8's: the tile -0.97 ps
(``res_sym[93]`` earliest output at TT) and the top +1.89 ps
(``scan_out[22]`` latest output at SS). ``make handoff-unchanged``:
**PASS**, the LEF abstracts of both levels and the tile's pin order equal
those of 1.1's hand-off (handoff-5) byte for byte
(``eco/1.2/handoff_1_1.sha256``). The views of handoff-8 were lost with its
build and are not compared with these by digest; the sizes of the netlists
and SPEF files are those recorded for signoff-8's (worst-path excerpts).

First release build of a5ccde6: signoff-8, ``make signoff``
-----------------------------------------------------------

``make signoff`` in a clean clone of a5ccde6, from 09:50 to 11:29,
99 minutes of wall time. The summary (``runs/signoff_8_summary.txt``):
**all 24 parts pass** (``make signoff: PASS, all 24 parts pass``). Excerpts: ``signoff/reports/cpr_tile/signoff_8.txt``,
``signoff/reports/cpr_top/signoff_8.txt``.

* Tile: **SIGNOFF PASS, 29 passed** (10.2 minutes). ``[frozen]`` 26 of 26:
  ports, netlist, clock tree, logic, placement, base layers, pins, pin order,
  outline and the layers M1 to M9 and V1 to V8, each with 0 changes; figures
  0 cells added, removed, resized or moved, 0 nets rerouted.
* Top: **SIGNOFF PASS, 32 passed** (55.8 minutes). ``levels`` reads the
  tile's run as PASS; ``[frozen]`` 17 of 17 (ports, base layers, pins, pin
  order, outline, and the layers M4 to M9 and V3 to V8; figures 0 cells
  added, removed, resized or moved, 5 nets rerouted), ``equiv``, ``rtl``,
  ``faults`` and the record (18 of 18) pass, the lock compared.

The layouts, netlists and extraction equal signoff-7's by digest
(``scripts/release_digest.py`` on both levels' final DEF, netlist, GDS and
SPEF: every file equal), and every figure equals signoff-7's (below):
the figures of both sign-off reports are the same numbers but for the
simulator's run time and the tile's five ``[frozen]`` figures, new in this
run (all 0). So are the tile port table, the clock report, the patched
paths, the layout checks against 1.1 (``runs/signoff_7_eco_check.txt``,
``runs/signoff_7_eco_masks.txt`` and ``runs/signoff_7_eco_patched_paths.txt``
stand for signoff-8: the files are the same), port reach and the spare report.
The worst-path excerpts (``signoff/reports/*/worst_paths_1_2.txt``) are now
signoff-8's: they name the digests of this run's extraction, and the flat
shift setup reads +514.826 ps where signoff-6's read +514.825.

The tile's ``[frozen]`` start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Given 1.1's rebuilt tile DEF as ``frozen.start``, signoff 1.6d stops the check
with ``frozen.start is the final layout itself``: the untouched tile's DEF has
the final DEF's content (signoff-6, signoff-7; a copy in another folder gave
the same). The check also takes a database as its start, but laypnr's is not
readable by the check's OpenROAD (``incompatible database schema revision``).
``make frozen-start`` (``flow/eco/frozen_start.tcl``) therefore has openroad,
the OpenROAD that sign-off reads layouts with, read the rebuilt 1.1 tile's DEF
and write it as a database (``build/base-1.1/frozen/cpr_tile.odb``), which
``signoff/cpr_tile.toml`` names as the start. In a session of its own,
openroad reads that database back and writes it as DEF, which equals the DEF
it came from byte for byte; the same comparison with a copy of that DEF in
which one filler cell is moved by 54 units fails, as it must. The database is
the same file byte for byte from one run to the next (the working build and
signoff-8). With it, the check compared every item and layer and passed:
first on the working build (``signoff run signoff/cpr_tile.toml --only
frozen``, 26 of 26, 38 s, the same start database), then in signoff-8 and
release-5. The pending row of the check was removed, as the check's own note
asked (``nothing fails under the pending row cpr_tile:frozen``).
``make tile-unchanged`` still runs beside it.

V4 spacing at the tiles' pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make pin-cuts`` (``scripts/check_pin_cuts.py`` on the top's whole GDS) is
now a part of ``make signoff``: 16 tiles, 303 pin shapes each, 125,136 V4
shapes within 1 um of a pin, 0 pairs under 33 nm. It takes 9 s.

First release build of a5ccde6: release-5, ``signoff run --release``
--------------------------------------------------------------------

In the same clone at a5ccde6, on the layouts of signoff-8, after handoff-8:

* ``signoff run -j 4 signoff/cpr_tile.toml --release --out
  build/release/cpr_tile``: **SIGNOFF PASS cpr_tile, 29 passed**, 335 s;
  ``[frozen]`` 26 of 26, the lock and the record compared (excerpt
  ``signoff/reports/cpr_tile/release_5.txt``).
* ``signoff run -j 4 signoff/cpr_top.toml --release -D
  tile_signoff=build/release/cpr_tile --out build/release/cpr_top``: started
  at 11:40; a stop of the machine ended it before a verdict, and its report
  and log were lost with the build. It has no result. The release runs were
  made again on a new build (signoff-9, release-6).

First release build of a5ccde6: handoff-8, the views and their checks
---------------------------------------------------------------------

In the same clone, after ``make signoff``: ``make handoff`` wrote the views of
both levels in 20 s. ``make handoff-sdc-check``: **PASS**, every hand-off SDC
in plain OpenSTA within 0.69 ps of sign-off (the tile's setup at TT).
``make handoff-liberty-compare``: **PASS**, 0 rows beyond 3 ps on either level
at any corner; the worst rows are 1.1's: the tile -0.97 ps (``res_sym[93]``
earliest output at TT) and the top +1.89 ps (``scan_out[22]`` latest output
at SS). ``make handoff-unchanged``: **PASS**, the LEF abstracts of both levels
and the tile's pin order equal those of 1.1's hand-off (handoff-5) byte for
byte. Every view equals handoff-7's: 25 of the 28 files byte for byte, the
top's GDS with its times taken out (``scripts/release_digest.py``), and the
two SPEF files but for their ``*DATE`` line.

Second build: signoff-7, ``make signoff`` (commit bbd322d)
----------------------------------------------------------

``make signoff`` in a clean clone of bbd322d, from 06:02 to 07:44, 102
minutes of wall time. The summary (``runs/signoff_7_summary.txt``): **21 of
23 parts pass; the tile's and the top's sign-off are OPEN**, on the same item
as in signoff-6: the tile's ``[frozen]`` (the ``tool:`` row), and with it the
top's ``levels``. Every part's verdict is signoff-6's (below). Excerpts:
``signoff/reports/cpr_tile/signoff_7.txt``,
``signoff/reports/cpr_top/signoff_7.txt``.

* Tile: 28 passed; open: ``frozen`` (``frozen.start is the final layout
  itself``). The item was run again beforehand on the working build with
  ``signoff run signoff/cpr_tile.toml --only frozen`` and signoff 1.6d, the
  version on this machine: the same error.
* Top: 31 passed; open: ``levels``. ``[frozen]`` 17 of 17 (ports, base
  layers, pins, pin order, outline, and the layers M4 to M9 and V3 to V8;
  figures 0 cells added, removed, resized or moved, 5 nets rerouted),
  ``equiv``, ``rtl``, ``faults`` and the record (18 of 18) pass, the lock
  compared.

Every figure of both levels equals signoff-6's, and so 1.1's within 0.3 ps:
setup at SS tile +34.3 ps, top +14.9 ps (+14.868), flat +14.3 ps; top at TT
+132.4 ps (+132.356; +132.1 in signoff-6) and FF +189.3 ps; hold at FF tile
+6.8, top +9.9, flat +8.6 ps; shift setup top +524.1, flat +514.8 ps; the
tile port table line for line (the same file as signoff-6's); clock insertion
538.2 ps, skew 62.4 and 32.9 ps; static drop 2.614 and 2.784 % summed;
221.00 mW at TT; 277,238 cells, SLVT 11.3 %; port reach 1.84 um; the spare
report as signoff-6's (top 1 used, 305 left; tile 168 left). The worst-path
excerpts of 1.2 (``signoff/reports/*/worst_paths_1_2.txt``) and the clock
report (``runs/signoff_6_clock_report.txt``) stand for signoff-7 too: their
figures are the same.

The patch, held to M1 to M3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparison and the patch are signoff-6's (next sections): one compare
point of 5,707 changed, and ``scripts/eco_map.py`` writes the same
``eco/1.2/spares.patch`` with ``--top-layer 3`` as with 4, since each tap it
chose lies on M1 to M3.

``flow/eco/1_patch.tcl`` reads 1.1's routed top as DEF in a scratch session
(``signoff help closing``, "ECOs": from the database such a session crashes),
applies the patch, and makes each of the 35,132 nets that the patch does not
touch special, its 746,879 wire and via shapes copied into special wiring,
which the router takes as fixed. The five touched nets keep their wires, and
``set_net_routing -layers M2-M3`` holds what the router adds to them; no top
routing layer is set, since the router routes a net with wire above it anew.
The route took 3 s. ``scripts/eco_splice.py`` copies the five nets' items
from the scratch DEF into 1.1's DEF, which is the patched layout, and
``flow/eco/1_database.tcl`` reads it into the database and netlist that the
later stages read. The router's check (``detailed_route -check_only``) finds
18 violations in 1.1's layout and 18 in the patched one, all
``Lef58EolKeepOut`` on M4 between ``VDD`` and the ``s_axis_tdata`` pins at the
west edge, in the same places. Four in each report are slices of no height,
and which slices the check reports varies from one read to the next: the
start's report has one at ``s_axis_tdata[30]`` (y 159.576 um) that the
patched one lacks, and the patched one one at ``s_axis_tdata[2]`` (y 154.182
um) on the edge of a violation of the start there (``scripts/eco_check.py``
takes a violation inside one of the start, with its rule and nets, as that
one). The scratch
route left 19, all between held nets and supplies, none on a touched net.

Two scratch sessions were tried first in the working build (run
trials-1.2b): with the routing layers set to M2-M3 for the whole design, the
router routed the three touched nets that have wire above M3 anew, on M2 and
M3 alone (their M4 to M7 wire would have gone); with ``set_net_routing`` on
the touched nets alone, their wire stayed and the new pieces kept to M2 and
M3, which ``scripts/eco_check.py --top-layer 3`` passed. The second is the
stage of record.

``scripts/eco_check.py --top-layer 3`` (``runs/signoff_7_eco_check.txt``):
96,570 cells as in 1.1; pins, supply nets, blockages, rows and tracks as in
1.1; 5 of 35,137 nets changed, all named by the patch, with wiring removed
and added on M1 to M3 and V1, V2 only; no violation of the patched layout
that the start lacks. The pieces per net:

=====================  =======  =====  ====
net                    removed  added  kept
=====================  =======  =====  ====
``_24030_``            4        16     9
``eco_1_2_1``          0        21     0
``net1004``            1        4      41
``net1074``            2        6      177
``spare_12_tie_lo``    9        1      66
=====================  =======  =====  ====

The register net ``_24030_`` runs from the spare's ``Y`` on M2 and M3 to the
upper end of 1.1's wire (at 193.87, 75.61 um), and from there down 1.1's M5
wire to the flop's ``D``: the router kept that wire and took out the four
pieces that led to ``_40648_``. The new net ``eco_1_2_1`` runs from
``_40648_/Y`` to the spare's ``A1`` on M2 and M3.

``scripts/gds_layers.py`` on 1.1's GDS against 1.2's
(``runs/signoff_7_eco_masks.txt``): M1 (0.003 um2 of XOR), M2 (0.199), M3
(0.161), V1 (0.002) and V2 (0.006) changed; V0, V3, M4 to M9, V4 to V8, the
pins and labels held; the 96,570 cell placements and the cell layouts the
same.

Paths through the patched nets (``runs/signoff_7_eco_patched_paths.txt``):

=============  =====  ============  ==========  ================================
net            mode   setup SS ps   hold FF ps  setup endpoint
=============  =====  ============  ==========  ================================
``eco_1_2_1``  func   +74.1         +92.8       ``u_slip.armed``/D
``_24030_``    func   +74.1         +64.0       ``u_slip.armed``/D
``net1004``    func   +358.6        +64.0       ``u_slip.st_slip_count[6]``/D
``net1074``    func   +211.8        +175.0      ``u_in.u_cg_data.u_icg``/ENA
``eco_1_2_1``  shift  +9,133.1      +92.8       ``u_slip.armed``/D
``_24030_``    shift  +9,133.1      +64.0       ``u_slip.armed``/D
``net1004``    shift  +9,417.6      +64.0       ``u_slip.st_slip_count[6]``/D
``net1074``    shift  +9,270.8      +175.0      ``u_in.u_cg_data.u_icg``/ENA
=============  =====  ============  ==========  ================================

Against signoff-6, the setup path through ``eco_1_2_1`` and ``_24030_`` has
4.6 ps less slack, and the hold paths 1.3 to 1.9 ps more.
The project's V4 check at the tiles' pins (``scripts/check_pin_cuts.py``, by
hand on the GDS of signoff-7): 16 tiles, 303 pin shapes each, 125,136 V4
shapes within 1 um of a pin, 0 pairs under 33 nm.

Second build: release-4, ``signoff run --release``
--------------------------------------------------

In the same clone at bbd322d, on the layouts of signoff-7:

* ``signoff run -j 4 signoff/cpr_tile.toml --release --out
  build/release/cpr_tile``: **SIGNOFF FAIL cpr_tile, 28 passed; failed:
  frozen** (the release bars allow no open item), 590 s; every other check
  passed, the lock and the record compared.
* ``signoff run -j 4 signoff/cpr_top.toml --release -D
  tile_signoff=build/release/cpr_tile --out build/release/cpr_top``:
  **SIGNOFF FAIL cpr_top, 31 passed; failed: levels** (``fail cpr_tile:
  build/release/cpr_tile/report.json says FAIL``), 57.5 minutes; every other
  check passed, among them ``[frozen]`` (17 of 17), ``equiv``, ``rtl``,
  ``faults`` and the record (18 of 18), the lock compared.

Every figure equals signoff-7's. Excerpts:
``signoff/reports/cpr_tile/release_4.txt``,
``signoff/reports/cpr_top/release_4.txt``.

Second build: handoff-7, the views and their checks
---------------------------------------------------

In the same clone, after ``make signoff``: ``make handoff`` wrote the views of
both levels in 35 s. ``make handoff-sdc-check``: **PASS**, every hand-off SDC
in plain OpenSTA within 0.69 ps of sign-off (the tile's setup at TT).
``make handoff-liberty-compare``: **PASS**, 0 rows beyond 3 ps on either level
at any corner; the worst rows are 1.1's: the tile -0.89, -0.97 and -0.89 ps
(``res_sym[93]`` earliest output) and the top +1.89, +1.34 and +1.14 ps
(``scan_out`` latest outputs) at SS, TT and FF. ``make handoff-unchanged``:
**PASS**, the LEF abstracts of both levels and the tile's pin order equal
those of 1.1's hand-off (handoff-5) byte for byte
(``eco/1.2/handoff_1_1.sha256``); ``scripts/lef_compare.py`` on the top's
finds the size, site, pins and every obstruction layer the same
(``runs/handoff_7_lef_compare.txt``). Before the release build, the top's
abstract written from the working build's patched DEF was compared with 1.1's
by ``scripts/lef_compare.py``: the same on every layer, and the same file
byte for byte.

First build: signoff-6, ``make signoff`` (commit 84d30e9)
---------------------------------------------------------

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

First build: release-3, ``signoff run --release``
-------------------------------------------------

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

First build: handoff-6, the views and their checks
--------------------------------------------------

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
  the first build's, fails (``changed although held: M4``); with M3 and M4
  named as held, on 1.1's GDS against signoff-7's (the working build, by
  hand), fails (``changed although held: M3``).
* ``scripts/eco_check.py --start-drc --patched-drc`` (signoff-7): with a short
  between ``net1004`` and ``net3446`` added to the patched layout's
  violations, fails (``violation Short ... is not in the start``), in every
  run of ``make eco-checks``.
* ``scripts/eco_splice.py`` (signoff-7): with the same short added to the
  scratch route's violations, refuses to write the layout (``1 violations
  left on touched nets``), in every run of ``make eco-checks``.
* ``scripts/spare_report.py``: on release 1.0's top, which has no spare,
  fails (``no spare cell``).
* ``make frozen-start`` (signoff-8): the start database read back as DEF,
  compared with a copy of 1.1's tile DEF in which one filler cell is moved
  by 54 units, differs, in every run of the target.
* ``scripts/check_pin_cuts.py`` (``make pin-cuts``): found 12 pairs under
  33 nm at the tiles' ``clk`` and ``scan_in[0]`` pins of the top
  top-route-6, before the tile's pin band (run record "V4 spacing at the tile
  pins").
* ``scripts/lef_compare.py``: on the top's LEF of the first build against
  1.1's, reports the M4 difference and fails; on the tile's, and on the top's
  of signoff-7, passes.

Other runs
----------

* ci-6: ``.ci/run`` from a clean clone of 84d30e9 with an empty ``HOME``:
  pass in 1,087 s (18.1 minutes).
* ci-7: ``.ci/run`` from a clean clone of f51527e (the documents of 1.2,
  ``make handoff-unchanged`` and ``scripts/lef_compare.py`` beside 84d30e9)
  with an empty ``HOME``: pass in 1,034 s (17.2 minutes).
* ci-8: ``.ci/run`` from a clean clone of bbd322d with an empty ``HOME``:
  pass in 1,025 s (17.1 minutes).
* ci-9: ``.ci/run`` from a clean clone of c6116ec (the documents of 1.2 on
  bbd322d) with an empty ``HOME``: pass in 1,051 s (17.5 minutes).
* ci-10: ``.ci/run`` from a clean clone of a5ccde6 with an empty ``HOME``:
  pass in 1,061 s (17.7 minutes), beside the first hour of signoff-8.
* ci-11: ``.ci/run`` from a clean clone of 625c392 (the documents of 1.2 on
  a5ccde6) with an empty ``HOME``: pass in 1,370 s (22.8 minutes), alone, on
  the machine of signoff-9.

What failed or was not run
--------------------------

* In the first and second builds (signoff-6, signoff-7) neither level reached
  SIGNOFF PASS, and the release runs release-3 and release-4 failed, on the
  tile's ``[frozen]`` check with its DEF start (above). The release builds
  signoff-8 and signoff-9 are of a5ccde6.
* The top's release run release-5, on signoff-8's layouts, was ended by a
  stop of the machine before a verdict; it has no result, and signoff-8's
  build and views were lost with the machine, so they were not compared with
  signoff-9's by digest beyond the netlist and extraction digests that
  signoff-8's worst-path excerpts record. The release runs of record are
  release-6, on signoff-9's layouts.
* Sign-off's DRC deck ran on 244 of the top's 1,216 windows and 36 of the
  tile's 49, as before; the other windows were not checked by it. The
  project's own V4 check at every tile pin (``make pin-cuts``) is a part of
  ``make signoff`` since a5ccde6; it ran by hand on signoff-7's GDS and was
  not run on the first build's GDS.
* The patched paths are timed by the flow's timer; sign-off's slack check
  times every path of the top, these among them, and passed.
* The setup margins are 1.1's; no base-layer change was made.
