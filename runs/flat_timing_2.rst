flat-5: flat timing on the final tile and top-route-5
=====================================================

Run: ``make -j2 flat-timing FLAT_OUT=build/flat5
FLAT_TOP_NETLIST=build/top/route_5/final.v
FLAT_TOP_SPEF=build/top/route_5/final_func.spef
FLAT_TILE_SIGNOFF=build/tile/so_full3/report.json``, on the tile of
tile-route-2 (``build/tile/final.v`` and ``final.spef``) and the top of
top-route-5. The port-table script was first extended for the tile's own
``scan_in`` budget (75 %), which it had refused as a second budget entry.

==============  ======================  ======================
figure          flat-2 (tile-route-1)   flat-5 (tile-route-2)
==============  ======================  ======================
func setup SS   +44.3 ps                +39.1 ps
func hold FF    +9.3 ps                 +9.6 ps
shift setup SS  +533.6 ps               +533.6 ps
shift hold FF   +9.3 ps                 +9.6 ps
scan_in, top    -36.9 ps (659 ps)       +32.1 ps (706 ps)
res_wsum, tile  -7.1 ps                 +25.0 ps
res_sym, hold   met                     -7.6 ps on the top's side
==============  ======================  ======================

Every flat path meets in both modes at SS and FF. One budget split misses:
the hold of ``u_tile[13]/res_sym[99]`` on the top's side by -7.6 ps, where
the tile contributes +6.7 ps beyond its budget and the flat path has
+10.6 ps. The top's hold repair sees the tile's real clock-to-output from its
Liberty, not the budget's zero, so it stops short of the budget on the
fastest ``res_sym`` paths. Closing it needs the top's hold repair to work
against the budget (a tile model whose outputs change at the mean clock
arrival); it is listed in ``signoff/pending`` as ``tile_port_budgets``.

Inside the tile, flat setup is 5.8 ps below the tile's own sign-off (+40.6
against +46.4 ps) and hold 0.1 ps better.

flat-6: the same tile with top-route-6
--------------------------------------

Run: as flat-5 with ``FLAT_OUT=build/flat6`` and the top of top-route-6
(``build/top/route_6``). Table: ``runs/flat_timing_3_table.txt``.

==============  =========  =========
figure          flat-5     flat-6
==============  =========  =========
func setup SS   +39.1 ps   +29.4 ps
func hold FF    +9.6 ps    +9.6 ps
shift setup SS  +533.6 ps  +505.7 ps
shift hold FF   +9.6 ps    +9.6 ps
res_sym, hold   -7.6 ps    +1.9 ps (top side)
res_wsum, top   +9.6 ps    -2.5 ps at ``u_tile[6]/res_wsum[1]``
==============  =========  =========

Every flat path still meets. The top of top-route-6 lost 11.5 ps of setup
in its new routing (sign-off +36.4 ps against +47.9 ps), and one
``res_wsum`` bit now misses the top's side of its budget by 2.5 ps while
the tile's side has +25.5 ps. It stays listed as ``tile_port_budgets``.
