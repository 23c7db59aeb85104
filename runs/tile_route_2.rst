tile-route-2: tile port budgets for flat timing
===============================================

Flat timing of the whole block (run flat-2, ``runs/flat_timing_1.rst``) met
every path, but two tile ports missed their written budget on one side:

* ``res_wsum`` on the tile's side by -7.1 ps at ``u_tile[3]``. The top's wire
  and first gates load each tile output with up to 22.9 fF, against the 10 fF
  of the tile's budget, and the 5 % late derate acts on the whole clock
  latency flat (about 476 ps) instead of the tile's own 143 ps, so the tile's
  outputs launch up to 17 ps after their mean.
* ``scan_in`` on the top's side by -36.9 ps. These ports run from the top's
  scan ports through the port buffer and two repeaters into the tiles with no
  register; the top's port budget leaves it 471 ps, and 659 ps at the tile pin
  was too little.

Changes (constraints and flow only; RTL unchanged):

* tile output load 25 fF in both modes (SDC and ``signoff/cpr_tile.toml``);
* ``scan_in`` input budget 75 % of the period (706 ps in ``func``);
* setup repair margin 35 ps after the clock tree and 20 ps after global
  route, for the top's derated trunk.

=================================  ============  ============
figure                             tile-route-1  tile-route-2
=================================  ============  ============
setup slack at SS, sign-off        +44.4 ps      +46.4 ps
hold slack at FF, sign-off         +8.4 ps       +9.6 ps
worst tile output port, flow       +42.8 ps      +29.1 ps
                                   (10 fF)       (25 fF)
cells (no fill or taps)            15,332        15,114
SLVT share                         11.1 %        9.1 %
utilization                        62.57 %       62.65 %
power at TT, sign-off              10.09 mW      12.71 mW
sign-off verdict                   PASS          PASS
=================================  ============  ============

The power rises with the output load, which the budget now states truly.
Sign-off: ``signoff/reports/cpr_tile/tile_route_2.txt`` (build/tile/so_full3,
with ``--record``). The flat port table was not yet re-run on this tile when
this record was written.
