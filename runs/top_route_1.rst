Top route 1: clock tree, routing, GDS and first whole sign-off of cpr_top
=========================================================================

These runs took the top from its placement to a routed, filled GDS with the
stages after placement (``flow/top/8_clock.tcl`` to ``12_route_report.tcl``,
``scripts/gds_merge.py``), and ran the top's whole sign-off. The tile's views,
GDS, netlist and extraction were those of the routed tile of 2026-12-19 23:26
(``build/tile/views``, ``build/tile/final.*``). Every stage ran on four threads;
from the placed database to GDS takes about five minutes. The clock tree has
its own record (top-clock-1).

Runs
----

=============  ===============================================================
run            what changed
=============  ===============================================================
top-place-6    placement with the routed tile's views and ``TILE_INSERTION_PS``
               144.8 ps; RTL of 2026-12-19 23:33
top-route-1a   first route; hold repaired in the functional mode alone
top-route-1    both modes at both corners in every repair (scenes of the shift
               mode beside the functional one)
top-place-7,   the same flow, rebuilt by make from synthesis on the top RTL of
top-route-2    23:35; the first whole sign-off ran on it
top-route-3    global route: slew and load repaired with 50 % and 20 % margins,
               a fifth of M6 and M7 held back in place of a quarter
top-route-4    M9 straps at 5.4 um per rail in place of 10.8 um; wires cut at
               120 um in the clock stage, before any routing
top-place-8,   the same flow from synthesis on the tile rebuilt at 01:27 (its
top-route-5    views, GDS and clock report; ``TILE_INSERTION_PS`` 150.6 ps)
=============  ===============================================================

Results
-------

Timing from the flow's own extraction (``12_route_report.tcl``), setup at SS
and hold at FF. Sign-off's own figures for top-route-2 and 4 follow below.

=====================================  ======  ======  ======  ======  ======  ======
figure                                 1a      1       2       3       4       5
=====================================  ======  ======  ======  ======  ======  ======
func setup WNS at SS (ps)              +22.8   +37.9   +45.3   +48.1   +41.6   +39.0
func hold WNS at FF (ps)               +10.2   +11.6   +11.6   +11.7   +11.0   +9.7
shift setup WNS at SS (ps)             --      +549.3  +533.6  +520.0  +531.3  +533.6
shift hold WNS at FF (ps)              -24.0   +11.6   +11.6   +11.7   +11.0   +9.7
shift hold TNS at FF (ps)              -79.0   0       0       0       0       0
global route, tracks over the          2       --      6       0       0       1
held-back capacity (over real tracks)  (0)     (0)     (0)     (0)     (0)     (0)
router violations after detail route   0       0       0       0       0       0
=====================================  ======  ======  ======  ======  ======  ======

TNS of setup is 0 in every run and mode; "--" marks a figure whose log was
overwritten by the next run. top-route-1a missed hold only at the
reset synchronisers' removal checks in scan shift (``presetn`` and ``rst_n``,
-24.0 and -14.4 ps), which the functional mode does not time; the repairs now
see both modes. Antenna checks found nothing in every run: the kit's LEF has no
antenna rules, so the tile abstract's missing antenna areas change nothing here.
Fill is the kit's decap and filler cells, placed before detailed routing; the
platform has no metal density rules to fill to.

Cells of the top (taps, fill and tiles aside), ``scripts/cell_count.py`` and
``scripts/vt_mix.py`` on the final DEF:

====================  ============  ============  ============
figure                top-route-2   top-route-4   top-route-5
====================  ============  ============  ============
cells                 27,532        29,170        30,202
cell area (um2)       3,976.9       4,082.8       4,213.9
SLVT share            13.9 %        24.6 %        17.7 %
whole block, cells    272,844       274,482       272,026
whole block, SLVT     11.4 %        12.6 %        10.1 %
====================  ============  ============  ============

The whole block counts 16 tiles of 15,332 cells (routed tile of 23:26) for
runs 2 and 4 and of 15,114 cells (tile of 01:27) for run 5.

The outline stays 371.520 x 319.680 um (1.162:1), with every plain channel at
most 11.958 um (``check_aspect.py``, ``check_channels.py`` on each final DEF).
The SLVT share rose in top-route-4 because the long-wire repair of the clock
stage runs with SLVT allowed; it should run on LVT alone.

Sign-off
--------

The whole run (``signoff run signoff/cpr_top.toml --out build/top/so_full -j 4``,
94 minutes, on a frozen copy of top-route-2's synthesis netlist, DEF and GDS
given with ``-D top_build``) ended::

    SIGNOFF FAIL cpr_top (not signed off): 23 passed; failed: crossings, ir, drc, electrical, levels, record; open: mutants

Its verdict and failing items are in ``signoff/reports/cpr_top/top_route_2.txt``.
Sign-off's own timing of top-route-2: setup +49.4 ps at SS and hold +8.3 ps at
FF in both modes, 18,752 timed endpoints, 177.5 mW at TT.

==============  ===========================================  ===========================================
check           top-route-2 (whole run)                      what followed
==============  ===========================================  ===========================================
crossings       ``u_rst_sync_apb.rst`` into the new           listed with the other synchronised levels;
                ``u_cdc.u_sync_pclk_rst`` had no entry         PASS on top-route-3, 4 and 5
electrical      4 pins over the 320 ps slew limit at SS       wires cut at 120 um in the clock stage and
                (460 ps), on one 234 um net driven by an      slew repaired with a 50 % margin on global
                INVx1; the flow's extraction read 205 ps      routes: PASS on top-route-4 and 5
ir              VDD 4.76 %, VSS 7.35 % (limit 3 %)            M9 at twice the density: tile pins from
                                                              3.4 % to 2.5 %; worst cell 4.6 % and 6.6 %
                                                              (top-route-4), pending
drc             M6.W.2 809, V7.M7.EN.1 159, V4.S.1-2-3 3      pending (below)
                markers in rules that stock blocks pass
levels          pointed at the tile's failing first run       the tile's passing run of its current GDS
                                                              (``build/tile/so_full3``) is named now
record          no cpr_top row in ``runs/signoff.csv``        pending until the top signs off
mutants         83.3 % of 30, under 85 % (open in the         the bench's, not the layout's
                bench's pending list)
==============  ===========================================  ===========================================

Later runs took the checks that their change touched, each with its own
``--out``. top-route-4 (``build/top/so_route4``, then ``so_route4b``):
placement, size, structure, equivalence, grid, crossings, macros, electrical,
parasitics, slack (setup +45.3 ps at SS, hold +10.3 ps at FF, both modes),
corners, routing, power, clocks, constrained, exceptions, sdc, gatesim and
LVS pass; IR fails as above. Its first LVS failed because make had not
streamed a new GDS: the GDS rule depended on the DEF, which only changes
behind the final stage's recipe, and now depends on the database. Its deck
run was stopped unfinished, so DRC stands on top-route-2's GDS; the power
grid's via stacks, where the markers lie, are the same in both.

top-route-5 (``build/top/so_route5``, excerpt in
``signoff/reports/cpr_top/top_route_5.txt``) was made because the tile was
rebuilt at 01:27: 20 checks pass, among them slack (setup +47.9 ps, hold
+11.6 ps), electrical, clocks, LVS, equivalence, rtl and gatesim, and levels
once the tile's passing run of that GDS (``build/tile/so_full3``) was named.
Its power and IR counted no power inside the tiles (16.96 mW in all), because
the tile run named when it started had judged the earlier GDS, so its drop
figures (9.6 % and 13.6 %, the same two south rows) do not measure the block;
``scripts/ir_sum.py`` now fails on such a report. Its routing check fails with 44 end-of-line keep-out markers on M4
between top wires and the tile's pins (for example net ``_03943_`` at
153.214, 66.816 um by ``u_tile[0]``), which the router's own check of the
same layout did not report; the first two layouts, made with the tile's
earlier abstract, passed this check.

DRC markers
-----------

- M6.W.2 (809): the M5 to M8 via stacks of the power grid land on M6 pads
  0.12 x 1.6 um; the deck allows 0.64 um of vertical width on M6. Limiting
  the stacks to seven rows of cuts should fit them; not tried.
- V7.M7.EN.1 (159): at the same stacks in the centre region. Not diagnosed.
- V4.S.1-2-3 (3): two at the outer tiles' clock pins, one at the spine's
  west edge. Not diagnosed.

Static IR drop
--------------

The top is fed from the bump arrays of the plan (``scripts/top_ir_sources.py``
on the final DEF: 42 bumps per rail, each a 16 um pad on the M9 straps of its
rail under it, VSS offset by 25 um in x and y). ``scripts/ir_sum.py`` adds the
top's drop at the worst tile pin to the tile's own drop (0.59 % and 0.55 %
for the tile of 23:26):

=========  ==================  ==================  ===========
rail       top at tile pin     summed, run 2       summed, run 4
=========  ==================  ==================  ===========
VDD        3.37 % / 2.52 %     3.96 %              3.11 %
VSS        3.49 % / 2.58 %     4.04 %              3.13 %
=========  ==================  ==================  ===========

Both runs miss 3 %. The worst cells lie in two rows 7.0 to 7.8 um above the
die's south edge across the spine: 46 mV of VSS drop against under 16 mV in
the rows on either side. The rails' via stacks to M5 are in the database
there, but the solve sends their current along M1 from the west. The cause
was not found. The script was seen to fail on a tile report without a VSS
item and on a missing top report, and to pass on a copy of the top's
voltages with every drop halved (2.27 % and 2.30 %).

Not done
--------

- No run signs off. The DRC fixes, the IR rows at the south end and the
  end-of-line markers of top-route-5 are open.
- DRC was not run on top-route-4 or 5; function checks (design, bench,
  coverage, mutants) only on top-route-2, whose RTL the later runs share.
- The long-wire repair runs with SLVT allowed (top-route-4: 24.6 % SLVT at
  the top, within 32 %).
- No metal density fill: the platform gives none, and the deck judged none.
