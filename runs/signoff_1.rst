Signoff 1: the closing build, make signoff from a clean clone
=============================================================

``make signoff THREADS=4`` ran in a clean clone of commit 33164b8 with an
empty ``build/`` (``/var/cache/clean/main``), from 05:57 to 07:54, 117 minutes
of wall time (434 minutes of CPU). It rebuilt both levels from the committed
files, ran the whole sign-off of the tile and then of the top, and then the
project's own checks. An earlier start at commit eb8b436 stopped in the top's
placement stage: the tile's insertion delay was read before the tile was
built, and came through empty (fixed in 33164b8).

Verdicts
--------

The summary (``runs/signoff_1_summary.txt``, written by
``scripts/signoff_summary.py``):

================  =======  ===============================================
part              verdict  what
================  =======  ===============================================
tile-flow         PASS     tile to GDS and views, 1.6 minutes
top-flow          PASS     top to GDS, 5 minutes
tile-signoff      PASS     SIGNOFF PASS cpr_tile, 27 passed, 13 minutes
top-signoff       FAIL     SIGNOFF FAIL cpr_top: 28 passed, record failed, 84 minutes
flat-timing       FAIL     every flat path meets; res_sym hold on the top's side -3.3 ps
clock-tree        PASS     insertion 535.6 ps, skew 57.7 ps at SS
ir-sum            PASS     VDD 2.656 %, VSS 2.753 % (limit 3 %)
scan-flush-tile   PASS     3 chains
scan-flush-top    FAIL     one flop on no chain
xcheck            PASS     four-state check
tile-checks       PASS     279 pins reached
tile-utilization  PASS     57.92 %
top-floorplan     PASS     1.162:1, widest plain channel 11.958 um
cells-vt          PASS     271,260 cells, SLVT 10.9 %
================  =======  ===============================================

**The tile is signed off on this build; the top is not**, on three counts:

1. ``record``: the top's figures of this new layout were not yet in
   ``runs/signoff.csv``. Every other check of the top passed, DRC and the
   function checks included. The figures were then written by ``signoff run
   signoff/cpr_top.toml --only bench,size,routing,power,slack,record
   --record`` and ``--only placement,record --record`` on the same layout
   (run signoff-1r, 13 minutes and 1 minute) and committed (92d7973).
2. The tile port table: the top's side of the ``res_sym`` hold budget misses
   by 3.3 ps at ``u_tile[2]/res_sym[99]`` (and by 2.4 to 2.7 ps at three more
   pins of ``u_tile[2]``), while the tile's side has +18.0 ps there and the
   flat path meets (+11.9 ps worst over ``res_sym``). The top's repairs see
   the tile's real output times, not the budget's, on the hold side
   (``flow/top/tile_budgets.tcl`` sets late times only). A trial that also set
   the early time at FF (top-hold-1, ``build/hold1``) used one value for both
   corners, so that SS hold read up to 107 ps short: the clock stage inserted
   5,893 hold buffers, and setup fell to +14.9 ps. It was not kept.
3. The top's chain flush: ``u_nco.u_sincos.sin[2]`` was synthesised as an
   SLVT flop (``DFFHQNx3_ASAP7_75t_SL``), which the scan swap's map (LVT
   only) left plain and on no chain; 3,829 of 3,852 flops were on the
   52 chains, 22 synchroniser flops are plain by design. The swap now maps
   both flavours and fails on any plain flop that is not a listed
   synchroniser flop; on this build's netlist it swaps 3,830, and without
   the SLVT entries it fails naming this flop (commit e82a803).

Figures
-------

Tile (``build/signoff/cpr_tile``): setup +46.9 ps at SS, hold +9.6 ps at FF
(func and shift), insertion 147.7 ps at SS, skew 6.5 ps, static drop 1.00 %
VDD and 0.87 % VSS, 12.71 mW at TT, 15,114 cells (13,355 synthesised),
63.2 % of the core after routing, DRC clean on all windows read, coverage
100 %, mutants 100 % and control 100 %.

Top (``build/signoff/cpr_top``):

=================================  =================================
figure                             signoff-1
=================================  =================================
setup, func: SS / TT / FF          +36.2 / +139.8 / +197.8 ps
hold, func: SS / TT / FF           +18.8 / +15.9 / +6.5 ps
setup, shift: SS / TT / FF         +515.3 / +642.8 / +702.2 ps
hold, shift: SS / TT / FF          +18.8 / +15.9 / +6.5 ps
clock arrival (mean), SS / FF      487.2 / 295.1 ps
register skew (sign-off)           43.3 ps
static drop, VDD / VSS             1.66 % / 1.88 % (13.2 mV)
worst pins                         u_tile[3] (329.8, 42.8) um, u_tile[13] (41.4, 275.5) um
power at TT                        219.95 mW (203.35 mW in the tiles)
DRC (244 of 1,216 windows)         0 judged markers
router violations                  0
cells / cell area                  29,436 / 4,084.0 um2 (20,534 synthesised)
outline                            371.5 x 319.7 um (118,768 um2, goal 118,800)
coverage / mutants / control       100 % / 27 of 30 / 20 of 20
=================================  =================================

Whole block: flat setup +35.3 ps (func, SS), +514.8 ps (shift, SS); flat
hold +9.6 ps at FF (both modes); inside the tile flat setup reads 6.3 ps
under the tile's own. Clock insertion from the corner pin 535.6 ps at SS
(limit 590 ps), skew across the hierarchy 57.7 ps at SS and 55.7 ps at FF
(limit 100 ps) (``runs/signoff_1_clock_report.txt``). 271,260 cells, SLVT
10.9 % (top 25.2 %, tile 9.1 %).

Port table (``runs/signoff_1_tile_ports.txt``), worst margins over all tiles
and bits, func: top side setup +22.7 ps (``scan_in``), tile side setup
+20.7 ps (``scan_in``); top side hold -3.3 ps (``res_sym``), tile side hold
+6.0 ps (``scan_out``). Shift mode meets on both sides but for the same
``res_sym`` hold.

Slips: the bench's workload reads SLIP_COUNT 0 on the RTL (the model's true
count is 0: the vector generator checks it), and on the synthesised and the
routed top netlist (gate simulation of sign-off, the tiles as RTL), from three
random starts and from all ones: 0 in each of the eight runs.

Mutants that survive at the top (27 of 30 killed, the limit 26): a bit of
``u_slip.difference`` inverted in the ``within_eighth`` compare
(``rtl/cpr_slip.sv`` line 253); ``u_rst_sync_core.rst`` stuck at 0 as the
condition that clears ``switch_delay`` (``rtl/cpr_top.sv`` line 224); and the
clock of one tile clock gate of ``u_cfg`` inverted. Each needs a better test.

DRC: the deck judged no marker; ``scripts/check_pin_cuts.py`` on the whole GDS
finds no V4 pair under 33 nm at the 16 tiles' 303 pin shapes each. 126,454
markers lie in 16 rules that stock
blocks break too, which the check does not judge.

Not done
--------

- A whole run with the record check passing on a committed
  ``runs/signoff.csv``: the next closing build (signoff-2) runs it.
- The ``res_sym`` hold on the top's side, and better tests for the three
  surviving mutants.
- ``signoff run --release``: the top is not signed off.

CI: ``.ci/run`` from a clean clone of eb8b436 with an empty HOME passed in
1,170 s (19.5 minutes, run ci-1), on a machine shared with a sign-off run.
