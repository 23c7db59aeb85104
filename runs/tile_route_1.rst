Tile route 1: clock tree, routing, GDS and the first whole sign-off
===================================================================

Run tile-route-1 took the placed tile of tile-place-1 (same netlist, same
placement) through the new stages: clock tree with repair, global route with
the antenna check, fill and decap, detailed route, the final DEF, netlist and
GDS, extraction, and the abstract views from the routed tile. ``make tile``
ran every stage from the floorplan to the views in about one and a half
minutes on four threads. Rebuilt from a clean stamp set, it gave the same
``final.def`` byte for byte.

Clock tree
----------

The tree starts at the ``clk`` pin in the middle of the east (spine) edge and
is built from BUFx12 at the root with BUFx8, BUFx6f and BUFx4 below it, with a
skew bound of 20 ps. The builder reported::

    [INFO CTS-0901]  Latency 160.1 - 165.0 ps, skew 4.9 ps, largest slew at a register 39.0 ps, wire 3582 um

The 32 trunk nets (those that reach no register or clock gate) carry a
non-default rule of double spacing on M4 and M5. A first try with double
width and spacing was written by the router as a taper on 906 um of 31 nets
(DRT-9919, DRT-9973): the kit's width table on M4 and M5 steps from 0.024 um
straight to 0.12 um, so no width between is legal. The rule now doubles the
spacing alone, and 12 um of taper is left where the trunk meets pins.

After the tree the SDC is read again with ``::clock_tree_built`` set, so the
port budgets count from the mean arrival of the built tree. Setup was then
repaired at SS with a 20 ps margin for the routed wires and hold at FF to
10 ps, which leaves room for the 4 to 6 ps that flat timing of a hierarchy
has read worse than the block alone. The repair added 241 buffers and 620
hold buffers, and global routing's repair 127 hold buffers more.

Insertion delay at the register clock pins, rising edge, with the 0.95 early
and 1.05 late derates (``reports/cts_clock.txt`` on placement estimates,
``reports/route_clock.txt`` on the extracted routed tile):

============================  =================  =================
figure                        after the tree     routed, extracted
============================  =================  =================
SS, early to late             140.7 to 173.0 ps  128.4 to 161.1 ps
FF, early to late             79.5 to 100.1 ps   73.6 to 93.7 ps
spread at SS, derates in      32.3 ps            32.7 ps
spread at FF, derates in      20.7 ps            20.1 ps
============================  =================  =================

The late figure at SS, 161 ps, is within the tile's 230 ps budget. Sign-off
measured a mean arrival of 143.5 ps at SS and a skew of 6.7 ps between
registers on a path (``clock_latency_ns`` and ``clock_skew_ns``). Most of the
spread above is the derates on the shared tree, which CRPR gives back.

Routing
-------

Global routing used M2 to M5 for signals (clock trunks M4 and M5) with a
quarter of each layer's capacity held back. It overflowed on 95 tracks at the
first pass and on none after four extra iterations; the final report shows
21 per cent of the capacity used (M4 32 per cent, the most) and no gcell over
its capacity. ``check_antennas`` found nothing: the kit's LEF has no antenna
rules, so no repair was made and sign-off lists antenna as N/A.

Every gap in the rows was filled before detailed routing with 15,160 decap
and filler cells of both thresholds (the placer stops with DPL-0050 if the
SLVT fillers are missing). Detailed routing started at 1,177 violations and
reached 0 at the fifth iteration; ``check_wiring`` found no fault. Signal wire
is 52,748 um (M2 13,618, M3 17,676, M4 15,685, M5 5,770) with 124,358 vias.

Timing of the routed tile
-------------------------

========================  =====================  ===================
figure                    flow (route_report)    sign-off
========================  =====================  ===================
setup WNS at SS           +29.5 ps               +44.4 ps
setup TNS at SS           0 ps                   0 ps
hold at FF                +8.4 ps                +8.4 ps
hold at SS                +23.6 ps               +24.2 ps
========================  =====================  ===================

The ten worst setup paths end at the tile's outputs (a flop, two cells and
the output buffer into 10 fF); the worst internal stage is the window sum at
+44.2 ps. The worst hold paths at FF end on SI pins of the delay lines and on
the configuration edge flops.

Cells, area and power
---------------------

=========================  ==============================
figure                     tile-route-1
=========================  ==============================
cells (no fill or taps)    15,332
SLVT share                 11.1 % (1,708 cells)
cell area                  2,518.8 um2
utilization                62.57 % (63.08 % with taps)
power at TT, workload      10.09 mW (clock 1.39 mW)
static IR drop, TT         VDD 0.59 %, VSS 0.55 %
=========================  ==============================

The IR check feeds the tile only where the top's M8 straps (10.8 um per
rail) cross the tile's M5 supply pins: 72 points a rail, the first VDD
crossing 2.7 um above the origin and VSS 5.4 um above it. Each rail then has
an end of about 9 um fed from one side. The drop is within the tile's 1 %
share, which ``signoff/cpr_tile.toml`` holds as a goal.

Views
-----

The LEF abstract, the Liberty files for SS, TT and FF (each from its own
session with one corner, from the SDC without ``set_driving_cell``) and the
SPEF are in ``build/tile/views/``. The kit has one set of RC rules, so one
SPEF serves all three corners. The Liberty files now carry the tile's own
clock tree (``max_clock_tree_path`` 141.6 to 186.0 ps rising at SS over the
clock slew table).

``scripts/lef_pin_check.py`` holds the abstract to the top's needs: 279
signal pins on M4 at the east edge, on the 0.048 um tracks, no two closer than
a track, and the supply pins on M5 alone. The pin reach test
(``flow/tile/pin_reach.tcl``) places the abstract beside a 12 um channel and
routes every pin to a port across it: 279 pins, 0 router violations, 0 wiring
faults. With the tile's origin off the 0.048 um grid (at 10.0 um) 25 pins had
no access point and the router stopped (DRT-0073), so the top must place the
tile on that grid.

Sign-off
--------

The first whole run (``build/tile/so_full``, 22 minutes) passed 27 checks and
failed one::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cpr_tile: run once with --record, and commit it
    SIGNOFF FAIL cpr_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Nothing in the design failed. The second whole run (``build/tile/so_full2``,
18 minutes, on the same DEF and GDS) was made with ``--record``, which wrote
the tile's twelve figures to ``runs/signoff.csv``, and ended::

    N/A   record       12 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The verdict lines of both runs are in ``signoff/reports/cpr_tile/``. No tile
row is left in the pending list.

Not done
--------

- IR drop is static at TT only, with the top's strap phase assumed (it
  differs from row to row of tiles); the project's sum of top and tile drop
  is not run.
- Flat timing of the whole block, and the top's use of these views, are not
  run here. The pin reach test is a stand-in for the top, not the top.
- Density fill is not drawn: sign-off's DRC does not judge density here, and
  M5 has a 15 % minimum density rule in the technology LEF.
- No seed or setting was compared: the first settings met every target.
