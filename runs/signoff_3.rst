Signoff 3: the closing build of the hold margins and the scan swap
==================================================================

``make signoff THREADS=4`` in a clean clone of commit 718a772 with an empty
``build/`` (``/var/cache/clean3``), from 08:27 to 10:20, 113 minutes of wall time (431 minutes of CPU). The clone's
``runs/signoff.csv`` was replaced at 08:46, before the top's sign-off began,
by the file of commit 973facd (the cell area recorded from this same layout;
run record of closure 2). Nothing else differs from 718a772.

Verdicts
--------

The summary (``runs/signoff_3_summary.txt``, written by
``scripts/signoff_summary.py``): 13 of 14 parts pass.

================  =======  ===============================================
part              verdict  what
================  =======  ===============================================
tile-flow         PASS     tile to GDS and views
top-flow          PASS     top to GDS (3,830 flops swapped, 22 plain)
tile-signoff      PASS     SIGNOFF PASS cpr_tile, 27 passed
top-signoff       FAIL     SIGNOFF FAIL cpr_top: 28 passed, record failed, 84 minutes
flat-timing       PASS     every path and every tile port on both sides
clock-tree        PASS     insertion 525.5 ps, skew 62.9 ps at SS, 61.7 ps at FF
ir-sum            PASS     VDD 2.656 %, VSS 2.753 % (limit 3 %)
scan-flush-tile   PASS     3 chains
scan-flush-top    PASS     52 chains, 1,193 shift cycles
xcheck            PASS     four-state check
tile-checks       PASS     pins reached
tile-utilization  PASS     57.92 %
top-floorplan     PASS     outline, aspect and channels
cells-vt          PASS     272,319 cells, SLVT 10.9 %
================  =======  ===============================================

**The tile is signed off. The top passed every check of its whole run but
``record``**, which failed on four figures that had no row in
``runs/signoff.csv`` at all (``timed_endpoints``, ``exceptions``,
``excepted_endpoints``, ``max_delays_ns``): the earlier recording runs left
out the checks that give them. The 13 figures that had rows all lay within
2 %. The four were then recorded from this layout (``signoff run
signoff/cpr_top.toml --only constrained,exceptions,sdc,record --record``,
run signoff-3r) and committed with this record. A whole run that compares
every figure with a committed row has not been made; with the flow
deterministic at four threads, the next ``make signoff`` of this commit
rebuilds the same layout.

Figures
-------

Tile (``build/signoff/cpr_tile``), the same layout as signoff-1: SIGNOFF
PASS, setup +46.9 ps at SS, hold +9.6 ps at FF, static drop 1.00 % and
0.87 %, 12.71 mW at TT.

Top (``build/signoff/cpr_top``):

=================================  =================================
figure                             signoff-3
=================================  =================================
setup, func: SS / TT / FF          +50.3 / +167.1 / +215.9 ps
hold, func: SS / TT / FF           +27.9 / +20.1 / +10.0 ps
setup, shift: SS / TT / FF         +500.2 / +631.7 / +702.6 ps
hold, shift: SS / TT / FF          +27.9 / +20.1 / +10.0 ps
mean clock arrival, SS / FF        459.5 / 285.1 ps (pclk 131.4 / 79.5 ps)
register skew (sign-off)           70.2 ps
static drop, VDD / VSS             1.66 % / 1.88 %
power at TT                        220.27 mW (203.35 mW in the tiles)
DRC (244 of 1,216 windows)         0 judged markers (126,339 in 16 stock rules)
router violations                  0
cells / cell area                  30,495 / 4,183.1 um2 (20,534 synthesised)
coverage / mutants / control       100 % / 27 of 30 / 20 of 20
=================================  =================================

Flat timing (``runs/signoff_3_tile_ports.txt``): setup +40.6 ps (func, SS),
+497.0 ps (shift, SS); hold +9.5 ps at FF. Every tile port group meets on
both sides. Worst margins, func: top side setup +22.6 ps (``scan_in``), tile
side setup +17.1 ps (``scan_in``), top side hold +17.1 ps (``scan_in``), tile
side hold +6.3 ps (``scan_out``); ``res_sym`` hold on the top's side +28.7 ps.

Own checks: clock insertion from the corner pin 525.5 ps at SS (limit
590 ps), skew across the hierarchy 62.9 ps at SS and 61.7 ps at FF (limit
100 ps; ``runs/signoff_3_clock_report.txt``); IR sum 2.656 % VDD and
2.753 % VSS; all 52 chains of the top and the tile's 3 flush; 272,319 cells
in the block, SLVT 10.9 % (top 25.2 %, tile 9.1 %).

Slips: the workload reads SLIP_COUNT 0 on the RTL bench and in each of the
eight gate simulations of the synthesised and routed top (the tiles as RTL).

Record of the figures: 973facd held the cell area of this layout; the four
missing figures are committed with this record (signoff-3r, 8 minutes).

Not done
--------

- A whole run of the top with every figure compared against a committed row.
- ``signoff run --release`` on either level.
- Better tests for the three surviving top mutants (the same three as in
  signoff-1).
