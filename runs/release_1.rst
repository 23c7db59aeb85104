Release 1.0: the release build signoff-4, its views handoff-4 and the release runs release-1
============================================================================================

Three runs on one set of layouts, at four threads.

signoff-4: ``make signoff``
---------------------------

``make signoff`` in a clean clone of commit f1f65ae with an empty ``build/``,
from 10:46 to 12:06, 80 minutes of wall time. The summary
(``runs/signoff_4_summary.txt``, written by ``scripts/signoff_summary.py``):
**PASS, all 14 parts pass.**

================  =======  ===============================================
part              verdict  what
================  =======  ===============================================
tile-flow         PASS     tile to GDS and views, 65 s
top-flow          PASS     top to GDS, 3.5 minutes
tile-signoff      PASS     SIGNOFF PASS cpr_tile, 27 passed, 9 minutes
top-signoff       PASS     SIGNOFF PASS cpr_top, 29 passed, 57 minutes
flat-timing       PASS     every path and every tile port on both sides
clock-tree        PASS     insertion 525.5 ps, skew 62.9 ps at SS, 61.7 ps at FF
ir-sum            PASS     VDD 2.656 %, VSS 2.753 % (limit 3 %)
scan-flush-tile   PASS     3 chains
scan-flush-top    PASS     52 chains
xcheck            PASS     four-state check
tile-checks       PASS     pins reached
tile-utilization  PASS     57.92 %
top-floorplan     PASS     outline, aspect and channels
cells-vt          PASS     272,319 cells, SLVT 10.9 %
================  =======  ===============================================

The lock was not compared in this run: the clone stood where the lock is not
found, and both levels read it as not applicable. The release runs below
compared it.

Every figure equals that of the closing build signoff-3
(``runs/signoff_3.rst``): the tile's and the top's sign-off figures, the
flat timing and tile port table (``runs/signoff_3_tile_ports.txt`` is the
same file), the clock report (``runs/signoff_3_clock_report.txt``), the IR
sum and the counts. The routed pictures remade from these layouts equal the
committed ones pixel for pixel. Excerpts of both sign-off runs:
``signoff/reports/cpr_tile/signoff_4.txt``,
``signoff/reports/cpr_top/signoff_4.txt``.

=================================  ==========================  ==========================
figure                             tile                        top
=================================  ==========================  ==========================
setup, func: SS / TT / FF          +46.9 ps at SS              +50.3 / +167.1 / +215.9 ps
hold, func at FF                   +9.6 ps                     +10.0 ps
setup, shift at SS                 (in the tile's slack)       +500.2 ps
static drop, VDD / VSS             1.00 % / 0.87 %             1.66 % / 1.88 %
power at TT                        12.71 mW                    220.27 mW
DRC                                0                           0 judged (244 of 1,216 windows)
cells / cell area                  15,114 / 2,522.1 um2        30,495 / 4,183.1 um2
coverage / mutants / control       100 % / 30 of 30 / 20 of 20 100 % / 27 of 30 / 20 of 20
=================================  ==========================  ==========================

Flat timing: setup +40.6 ps (func, SS), +497.0 ps (shift, SS); hold +9.5 ps
at FF. Tile port table, worst margins: top side setup +22.6 ps, tile side
setup +17.1 ps, top side hold +17.1 ps, tile side hold +6.3 ps.

Slips: the workload reads SLIP_COUNT 0 on the RTL bench and in the gate
simulations of the synthesised and routed top (the tiles as RTL) from each
start; the model's true count is 0.

``scripts/check_pin_cuts.py`` on the top's GDS: 16 tiles, 303 pin shapes
each, 130,150 V4 shapes within 1 um of a pin, 0 pairs below 33 nm.

handoff-4: the hand-off views
-----------------------------

In a clean clone of commit 2ae5f36 on the build of signoff-4: ``make
handoff`` (26 s), ``make handoff-sdc-check`` and ``make
handoff-liberty-compare``. ``make -n`` showed that no flow stage would be
redone. The commits after f1f65ae add the proofs of ``make formal``, the
hand-off's timing-model setting (``tools/timing_model.tcl``), the
comparison's count of the tiles' registers, and documents.

- ``make handoff``: pass. GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
  SDC of each level, mode and corner, the tile's pin order.
- ``make handoff-sdc-check``: pass; every hand-off SDC equals sign-off
  within 0.51 ps (tolerance 3 ps) at both levels, both modes and three
  corners.
- ``make handoff-liberty-compare``: FAIL, 368 differences over 3 ps, all on
  the top's ``s_axis_*`` inputs and some ``scan_in`` ports (setup up to
  20.07 ps tighter, hold up to 18.77 ps looser at SS, 9.33 ps at FF). The
  hold rows are optimistic. The tile's models agree within 3 ps; the top's
  clock tree arcs within 0.15 ps, its APB inputs within 1.13 ps and its
  outputs within 1 ps. Tables in "Hand-off views", "Timing models".

release-1: ``signoff run --release``
------------------------------------

In the same clone (commit 2ae5f36), one level at a time, each with its own
``--out``:

- ``signoff run -j 4 signoff/cpr_tile.toml --release --out
  build/release/cpr_tile``: **SIGNOFF PASS cpr_tile: 28 passed** (the lock
  among them), 564 s. Figures as in signoff-4.
- ``signoff run -j 4 signoff/cpr_top.toml --release -D
  tile_signoff=build/release/cpr_tile --out build/release/cpr_top``, which
  reads the tile's release run: **SIGNOFF PASS cpr_top: 30 passed** (the lock
  among them; frozen, antenna, rebuilt and faults not applicable), 3,442 s.
  Figures as in signoff-4: setup +50.3 ps, hold +10.0 ps, 220.27 mW, 20,534
  cells synthesised, every figure within the record.

Excerpts: ``signoff/reports/cpr_tile/release_1.txt``,
``signoff/reports/cpr_top/release_1.txt``.

Every figure of the README's table was compared with these runs and
signoff-4; none differs.

Not done
--------

- The lock was compared only in the release runs, not in ``make signoff``.
- The top's Liberty model still disagrees on the ``s_axis_*`` and some
  ``scan_in`` inputs (above); no layout change was made for it.
- The sign-off's deck judges 244 of the top's 1,216 windows a run.
