Top route 6: row rails, power grid stacks and tile pin line ends of cpr_top
===========================================================================

This run took up the three open items of top-route-5: the static drop at two
south rows of the spine, the DRC markers at the power grid's M5 to M8 stacks,
and the end-of-line markers at the tile's M4 pins. Two fixes went into one
build of the whole top flow (``make -f tools/tools.mk -f flow/top.mk
top-report top-final top-route-report doc/img/cpr_top_routed.png``, then
``top-clock-report``), from the synthesis netlist of top-route-5 and the tile
of 01:27. Its frozen copy is ``build/top/route_6`` (synthesis and final
netlists, DEF, GDS, extraction, reports and logs), and ``build/top`` holds
the same layout. It replaces top-route-5 as the top's layout: sign-off reads
it with ``-D top_build=build/top/route_6``, or from ``build/top`` by default.

South rows of the spine
-----------------------

The rows below the tiles (y under 8 um) cross two row areas of the floorplan,
the clock trunk's margin (x 0 to 153.306 um) and the spine (153.306 to
218.160 um), and the floorplan stage made two abutting rows of each. The grid
generator laid M1 and M2 rails over both but put an M1 to M2 via array over
the margin's row alone (``via1_2_153306_18_1_4258``, centred at 76.653 um, in
every rail from y 0 to 7.83 um). The spine's part of those rails had no via
to M2, so its cells drew their current along M1 from the margin. The rows
above 8 um, which lie in the spine alone, had their vias, and
``check_power_grid`` counted the rails as connected through M1. Of the 92
logic cells in these rows of the spine, 38 sit in the three rows from 7.02 to
7.83 um (the worst a hold buffer), which is where the drop showed.

Fix: the floorplan stage (``flow/top/1_floorplan.tcl``) joins abutting pieces
of one row into a single row, so each rail gets one via array over its whole
length (``via1_2_218160_18_1_6060``). The rows from 7.83 to 9.72 um, which
also had a margin piece before the tile halos cut it, now start at
155.358 um instead of 163.350 um, below the corner of ``u_tile[0]``. The
floorplan has 774 taps in place of 769.

The grid stage (``flow/top/3_pdn.tcl``) now also fails when a row rail is not
joined to M2 along its whole row. It was run on the pin database of
top-route-5 (the old rows) and failed, as it should::

    rail at y 0.000 um of row ROW_0_0 has no M1 to M2 via from x 153.306 um
    Error: 3_pdn.tcl, 107 59 row rails are not joined to M2 along their whole length

It passes on the new floorplan. A via array stops 7 nm short of its rail's
ends, so the check allows a gap of one site (0.054 um).

Power grid stacks
-----------------

Each M5 to M8 stack under a 1.6 um M8 strap was one array of 20 cuts a level
(21 in V7) at 0.078 um pitch. Its M6 pads were 1.536 um tall, against the
deck's 0.64 um (M6.W.2, a maximum vertical width on M6). In V7 the 21 cuts
spanned 1.592 um, past the 1.536 um of M7 that the V6 array leaves, so the
outer V7 cuts had no M7 enclosure on three sides (V7.M7.EN.1). Both stacks,
core and tile grid, now take ``-max_rows 8``: M6 pads are 0.600 um tall
(``VIA56_8_1``: 0.578 um of cuts and 0.011 um at each end; not an even
multiple of 0.032 um, rule M6.W.3), and V6 and V7 have the same 8 rows, so
the M7 pad (0.600 um) encloses every V7 cut by 0.011 um at the ends.

The stacks keep 8 of their 20 cuts, and that costs static drop. From the
platform's via resistances (11.8 ohm a V5 cut, 8.2 ohm a V6 or V7 cut) a
stack goes from about 1.4 to 3.5 ohm. A what-if measured it: the grid of
top-route-6 was made again on its routed database with the earlier 20-row
stacks (``pdngen -ripup``, then the earlier grid commands; the same 1,725 and
1,756 stacks per rail), and sign-off's power and IR checks alone ran on that
DEF (``build/top/so_ab20``, 8 minutes). It read 3.18 % (22.2 mV) on VDD and
3.23 % (22.6 mV) on VSS at the same two tile pins, against 3.56 % and 3.72 %
with 8 rows. The what-if is not a layout: its stacks overlap signal wires.

DRC was not run on this layout, so neither fix is confirmed by the deck.
The deck's run on top-route-5 (``build/top/so_drc5``, 53 minutes, 244 of the
die's 1,216 windows) ended while this round went on, and found the same
faults: 806 M6.W.2 (at M6 pads 1.536 um tall, for example (167.89, 234.20)
um), 148 V7.M7.EN.1 and 3 V4.S.1-2-3. A legal stack that keeps its cuts was not tried: M8 straps of 0.6 um at a third
of the pitch would take 24 cuts a level in every 10.8 um of M5 strap, against
20 before and 8 now.

End-of-line markers at the tile pins
------------------------------------

All 46 markers lie at two pins of the tile abstract, ``res_sym[68]`` and
``res_sym[25]`` (M4, at 12.864 and 56.784 um up the pin edge, 0.084 um long).
At these two pins the tile's own M4 wire leaves the pin inward, and the
abstract gives that stub (0.017 um, from 65.509 to 65.526 um) as an
obstruction that abuts the pin's inner end. The top wire ends on the pin
(for ``_03943_`` at 153.264 um, the pin running from 153.222 to 153.306 um),
and the M4 end-of-line keep-out of the kit (LEF58_EOLKEEPOUT, 0.048 um
forward, corners only) reaches the obstruction. In the merged GDS the stub and
the pin are one shape of one net.

The flow's router and its ``drt::check_drc`` (also with ``-fixed_pairs on``)
report no marker there on the routed database of top-route-5. OpenROAD's
check on the DEF of the same layout reports exactly these shapes::

    violation type: Lef58EolKeepOut
        srcs: net:_03943_ inst:u_tile\[0\]
        bbox = (153.2050, 66.8160) - (153.2220, 66.8160) on Layer M4

So the router does not hold a wire's end-of-line keep-out against an
instance's obstruction, and the sign-off check does.

A fix in the top alone was tried on the global route of top-route-5 and not
kept: routing obstructions on M4 over the inner 0.048 um of each tile pin
with such a stub. The router kept the wires off them, but an obstruction is a
shape of its own, and 16 wires (at the tile clock pins) then ended within its
keep-out (the router's report, 16 Lef58EolKeepOut on M4). A top wire that
ends on the inner 0.048 um of these pins breaks the rule whatever the top
does, so the cure is in the tile's abstract (the stub given as part of the
pin, or the obstruction kept 0.048 um clear of the pin), and the tile is
frozen.

Results
-------

Sign-off of ``build/top/route_6`` (``signoff run signoff/cpr_top.toml -D
top_build=build/top/route_6 --only lock,placement,size,structure,grid,routing,ir,lvs,macros,levels,slack,clocks,electrical,corners,parasitics,crossings,power -j 4 --out build/top/so_route6``,
13 minutes; lines in ``signoff/reports/cpr_top/top_route_6.txt``)::

    SIGNOFF PARTIAL cpr_top (not signed off): 15 passed; open: routing, ir; not run: design, bench, coverage, mutants, gatesim, equiv, rtl, frozen, antenna, drc, sdc, constrained, exceptions, rebuilt, goals, faults, record

=======================================  =========================  =======================
figure                                   before                     top-route-6
=======================================  =========================  =======================
static drop, worst, VDD / VSS            4.6 % / 6.6 %              3.56 % / 3.72 %
                                         (top-route-4, south        (tile pins of
                                         rows)                      u_tile[7], u_tile[1])
south rows of the spine, VDD / VSS       4.6 % / 6.6 % (4)          0.58 % / 1.30 %
top cells, worst, VDD / VSS              4.6 % / 6.6 % (4)          1.58 % / 2.15 %
top at tile pins, VDD / VSS              2.52 % / 2.58 % (4)        3.56 % / 3.72 %
``ir_sum.py``, VDD / VSS (limit 3 %)     3.11 % / 3.13 % (4)        4.56 % / 4.59 %
tile's own drop in the sum               0.59 % / 0.55 %            0.996 % / 0.870 %
power at TT                              177.5 mW (2)               219.5 mW
DRC M6.W.2 / V7.M7.EN.1                  806 / 148 (5)              not run
routing, Lef58EolKeepOut on M4           44 (5)                     46
sign-off setup at SS / hold at FF        +47.9 / +11.6 ps (5)       +36.4 / +8.6 ps
flow setup WNS at SS, func / shift       +39.0 / +533.6 ps (5)      +29.0 / +505.7 ps
flow hold WNS at FF                      +9.7 ps (5)                +9.8 ps
insertion and skew at SS                 547.2 / 77.7 ps (5)        545.7 / 63.6 ps
insertion and skew at FF                 343.9 / 53.5 ps (5)        342.9 / 48.5 ps
cells of the top / cell area             30,202 / 4,213.9 um2 (5)   29,055 / 4,109.2 um2
SLVT share, top / whole block            17.7 % / 10.1 % (5)        23.2 % / 10.6 %
router violations after detail route     0 (5)                      0
=======================================  =========================  =======================

The number in brackets names the run of the figure before. top-route-5
measured no static drop of the block (its power counted no tile), so the IR
figures before are those of top-route-4, on the tile of 23:26. This run
counts each tile with the 12.71 mW of the tile's own run of its current GDS
(``build/tile/so_full3``), 219.5 mW in all against 177.5 mW in top-route-2.
Scaled by power alone the tile pins of top-route-4 would read about 3.1 % and
3.2 %, close to the 3.18 % and 3.23 % of the 20-row what-if. The rest of the
rise, 0.38 % on VDD and 0.49 % on VSS, is the thinner stacks.

The worst tile pins lie 7 to 8 um from a bump of their rail's outermost
column: VDD at (329.8, 120.4) um by the bump at (323.3, 122.3) um, whose
column also feeds the 48 um between it and the east edge, and VSS at
(41.4, 42.8) um by the bump at (48.3, 47.3) um, the column 48 um from the
west edge. Current crowds into the stacks next to such a bump, which is why
the thinner stacks cost more there than an even share of the current would
suggest (about 0.5 mV a stack). ``check_aspect.py`` (1.162:1)
and ``check_channels.py`` (widest plain channel 11.958 um) pass on the final
DEF, as do ``clock_report.py`` (both corners) and ``cell_count.py``.
``top_ir_sources.py`` on the final DEF gives the same 252 bump points as the
configuration.

Not done
--------

- DRC was not run on this layout: the M6.W.2 and V7.M7.EN.1 fixes rest on
  the via geometry in the DEF, not on the deck. The V4.S.1-2-3 markers were
  not looked at.
- The end-of-line markers are open; they need a change in the tile's
  abstract.
- Static drop misses 3 % at the tile pins and the top grid misses its 2 %
  share; the sum with the tile reads 4.6 %. The DRC fix of the stacks costs
  about 0.4 to 0.5 % of it, and a stack that is legal and keeps its cuts is
  the next step.
- The function checks (design, bench, coverage, mutants, gatesim, rtl,
  equivalence) and sdc, constrained, exceptions and goals were not in this
  run. ``top-early`` and the placed picture were not remade.
