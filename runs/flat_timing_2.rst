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
