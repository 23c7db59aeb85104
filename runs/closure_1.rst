Closure 1: tile pins, port budgets and the trial tops before the closing build
==============================================================================

Besides the grid (run record of top-ir-1 to 3), three open items of
top-route-6 were taken up: the end-of-line markers at two tile pins, the
V4 spacing faults at tile pins, and the top's side of the ``res_wsum`` port
budget. Each was tried in a trial top of its own, built by the whole top flow
from the pins of top-route-6 (four threads, about six minutes), and judged
with the sign-off checks that it concerns. None of these trials is the
release layout; the closing build (``make signoff`` from a clean clone, its
own record) rebuilds everything from the committed files.

End-of-line markers at the tile pins (top-eol-1)
------------------------------------------------

Cause (run record of top-route-6): at ``res_sym[68]`` and ``res_sym[25]``
the tile's own M4 wire leaves the pin inward, and the router's abstract gave
that stub (0.017 um) as an obstruction abutting the pin. A top wire ending
on the pin met the kit's M4 end-of-line keep-out of the obstruction.

Fix: ``scripts/lef_pin_stubs.py`` turns the router's abstract
(``build/tile/cpr_tile_abstract.lef``) into ``views/cpr_tile.lef``. Each
obstruction shape that touches a pin on its layer and lies wholly on metal of
the pin's own net (read from the routed tile DEF) becomes part of the pin, and
the obstruction is deleted. It found six such stubs, not two (``res_sym[25]``,
``[49]``, ``[59]``, ``[68]``, ``[72]`` and ``res_wsum[5]``). The script reads
its output back and fails on a stub left over or a pin shape off its net's
metal; its ``--check`` failed on the old abstract, listing the six, and
passed on the new one. The tile's GDS is unchanged.

Trial top ``build/h_eol/top`` with the new abstract: sign-off's routing
check 0 violations (46 Lef58EolKeepOut on top-route-6); macros and LVS pass;
slack passes (setup +31.4 ps at SS, hold +1.7 ps at FF). Read with the old
abstract, the same route gives 136 end-of-line, 14 short, 14 spacing,
9 minimum-area and 9 open markers, at the moved pins: the top now lands on
the stubs.

V4 spacing at the tile pins (top-v4-1, tile-band-1, top-band-1)
----------------------------------------------------------------

Cause (run record of top-ir-1 to 3): at ``clk`` and ``scan_in[0]`` the tile's
router dropped a V4 cut onto the pin shape and left upward on M5, and the
abstract carries no cut layers. ``scripts/check_pin_cuts.py`` (KLayout, V4
within 1 um of every tile pin in the top's GDS, 33 nm) found 12 such pairs on
top-route-6 (24 nm apart), at ``clk`` of the eight tiles of the west bank and
``scan_in[0]`` of four; the deck, which reads 244 of the 1,216 windows, had
shown three of them.

First attempt, in the abstract (top-v4-1, ``build/h_v4``): the script also
writes the tile's own cuts near each pin as obstructions on V3 and V4. The
router then kept clear at ``scan_in[0]`` (it left those pins flat on M4), but
at the eight ``clk`` pins of the west bank the only V4 place on a top M5
track stands 24 nm from the tile's cut, and the router left 8 Cut Spacing
markers (also 8 Lef58CutSpacingTable/V4 at sign-off's routing check). Three
router options (``-spread_off_track``, ``-first_nets`` on the clock nets,
via-in-pin layers) changed nothing. The cuts stay in the abstract, since they
are true.

Second attempt, in the tile (tile-band-1, ``build/tband``): the tile's detail
route stage blocks V3 and V4 over the 0.2 um band at its east edge, where all
its signal pins lie (0.084 um deep), and takes the blockages away before the
database is written. Its wires now leave every pin on M4 and climb 0.2 um in,
so a parent may land its own cut anywhere on a pin. Tile flow: router
0 violations, setup +31.0 ps at SS and hold +9.6 ps at FF (the flow's
report), insertion 132.9 to 165.7 ps at SS.

Trial top on that tile (top-band-1, ``build/hbt``, with the grid of top-ir-3
and the port budgets below): router 0 violations; ``check_pin_cuts.py`` finds
0 pairs below 33 nm at the 16 tiles' 303 pin shapes; the flow reads setup
+33.4 ps at SS and hold +12.1 ps at FF.

An integration build of the committed flow at 05:29 (``build/top``) picked up
an intermediate abstract with the cuts and no band: 8 Cut Spacing on V4 at
the ``clk`` pins and hold -2.6 ps at FF (``scan_in[13]`` into
``u_tile[4]/scan_in[1]``, whose clock pin's route was among the eight). It is
not kept.

Port budget of res_wsum (top-budget-1)
--------------------------------------

Path: ``u_tile[6]/res_wsum[1]`` to ``u_reduce.slot[0].level2_q[3][3]``,
func, SS, flat (top-route-6). The tile drives its pin at 602.0 ps, 129 ps
after the tile's mean clock (tile side +33.2 ps). The top's part: wire
2.4 ps; level-1 compare (7 cells) 216.5 ps; level-1 select, an INVx1 driving
16 loads (99 ps of slew) 48.3 ps and the next AO32 52.0 ps; level-1 sum
multiplexer and level-2 compare 275.7 ps; level-2 select, a BUFx3 on
29 loads, 42.6 ps, then the multiplexer 59.8 ps; four hold buffers at the D
pin 78.3 ps (put there at global route for the ``res_sym`` paths into the same
register). The weak select drivers cost about 45 ps.

Cause: the top's repairs timed each tile through its Liberty view, whose
output times are the tile's real ones, 25 to 33 ps earlier than the budget
allows; the top-only view read +30 ps, and the repairs spent the tile's share.
``cfg_*`` (+0.7 ps on the top's side) had the same cause.

Fix: ``flow/top/tile_budgets.tcl`` reads the shares from the tile's own
constraints and, in placement, after the tree and at global route, times every
tile pin at its budget from the tile's mean register clock (late times only;
hold stays on the view). No budget split changed.

Trial top ``build/h_budget/top`` (grid of top-route-6) and flat timing
(``build/h_budget/flat``), func at SS, worst over all tiles and bits:

==========  ==========================  ===========  ==========================
ports       setup, top side (ps)        setup, tile  hold, top side (ps)
==========  ==========================  ===========  ==========================
sym_in_*    15.6 to 107.0               74.5         42.4 to 20.0
cfg_*       0.7 to 124.2                66.8         41.3 to 20.8
rst_n       139.4 to 234.6              106.5        54.7 to 47.4
scan_in     38.4 to 46.2                26.8         6.6 to 1.6
res_valid   485.6 to 490.8              35.7         27.9 to 20.7
res_wsum    -2.5 to 40.5                25.1         21.9 to 23.5
res_sym     511.9 to 483.8              26.1         1.9 to 13.7
scan_out    44.6 to 69.8                33.4         37.3 to 26.1
==========  ==========================  ===========  ==========================

Flat setup +37.1 ps (func, SS), +528.0 ps (shift), hold +9.6 ps at FF.
Sign-off's slack check on the trial (``build/h_budget/so_slack``): setup
+41.5 ps, hold +4.5 ps (+8.6 ps on top-route-6); the worst hold is
``scan_in[19]`` through one port buffer into ``u_tile[6]/scan_in[1]``, whose
clock pin arrives 3.7 ps later than on top-route-6. Nothing in the change
times hold. Moving the ``res_sym`` hold buffers ahead of the level-2
multiplexer would give the ``res_wsum`` paths another 60 to 90 ps; it was
not done.

Not done
--------

- DRC was not run on the trial tops; the closing build runs it.
- The flow's own extraction and sign-off's differ by a few ps (the hand-off
  record); the trials' flow figures are the flow's.
