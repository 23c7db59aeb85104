Top clock 1: trunk, taps and trees of cpr_top
=============================================

These runs built the top's clock (``flow/top/8_clock.tcl``). The trials ran on
the placement of top-place-6 and the final stage on that of top-place-7 (the
same flow on the top RTL of 2026-12-19 23:35), both with the routed tile's views (``build/tile/views`` of
2026-12-19 23:26) and ``TILE_INSERTION_PS`` 144.8 ps, the mean of the tile's
earliest and latest register at SS (128.4 and 161.1 ps, derated, from
``build/tile/reports/route_summary.txt``). Figures are late arrivals at SS on
placement estimates unless a line says otherwise.

Structure
---------

The stage finds the trunk's path from the layout: the ``clk`` port at
(5.0, 0) um, the soft blockage that keeps the south margin's rows, and the
spine between the west tiles' east edges and the east tiles' west edges
(153.3 to 218.2 um). The trunk runs along the middle of the margin
(y = 5.0 um) to the spine's centre line (x = 185.7 um) and north to the
middle of the die (y = 159.8 um), 335 um in all. Buffers stand at the port
and every 100 um along it; the last drives two taps, one for the 16 tile
clock pins and one for the spine's 387 registers and clock gates. The trunk
nets have the rule ``clock_trunk`` (double spacing on M6 and M7) and are
routed on M6 and M7 alone.

Double width was not given. The kit's width table on M6 and M7 steps from
0.032 um to 0.16 um, and its DRC deck bars a width that is an even multiple of
the least one (rule M6.W.3), so 0.064 um is not legal. The specification's
"double width and spacing" is met as double spacing at the least width.

The tree builder then works below the taps, and a loop puts delay buffers
between the register tap and its tree until the spine's registers arrive
``TILE_INSERTION_PS`` after the mean tile clock pin, within 15 ps.

Trials
------

trial 1 (``-clk_nets``). The first stage gave the tree builder the tap nets,
pclk and the 60 clock gates' output nets as a list, with a trunk of six
BUFx12f every 60 um. The builder made each listed net a tree of its own and
balanced none against another. The gate ``u_reduce.u_cg_level2`` drives 736
registers over the whole spine, and its tree came 4 levels deep:

==============================  ===============  ==============
branch                          registers         late arrival
==============================  ===============  ==============
free registers (tap's tree)     357               350 ps
``u_reduce.u_cg_level2``        736               600 to 612 ps
tile clock pins                 16                375 to 411 ps
==============================  ===============  ==============

A spread of 262 ps at the spine. Hold repair at FF inserted 5,386 buffers,
stopped at its buffer limit (RSZ-0508) and left -156.5 ps. ``repair_clock_tree
-max_skew 30`` on the same tree moved the spread from 262.1 to 256.5 ps. The
trunk alone took 214 ps, 30 ps a stage.

trial 2 (trunk held). The trunk's nets and cells were set dont_touch and the
builder was given the clocks, not a list. It kept the trunk and both taps
(CTS-9354 names the held net) and built below them, balancing the gated
branches against the free ones: registers 400 to 470 ps, tile pins 372 to
418 ps, hold -60.8 ps before repair. This is the stage's method now.

final (top-route-2). Trial 2 with five BUFx16f every 100 um: the tree reported 340 to
394 ps (CTS-0901, skew 54.3 ps with the tiles), the balance loop put three
BUFx4 on the register tap (gap 127.6, 54.4, 28.7, 3.1 ps), and the repairs
ended at +20.7 ps setup and +14.6 ps hold over both modes and corners.

Across the hierarchy
--------------------

``scripts/clock_report.py`` on flat timing of the routed block (top-route-2:
the top's final netlist with each tile's final netlist, each with its own
extraction, ``flow/top/clock_report.tcl`` in the static timer):

=============  ===============  ===============  ======  ======
corner         top registers    tile registers   max     skew
=============  ===============  ===============  ======  ======
SS             481.8 to 527.5   458.2 to 515.5   527.5   69.3
FF             282.1 to 320.2   290.1 to 325.7   325.7   43.6
=============  ===============  ===============  ======  ======

With the tile rebuilt at 01:27 (top-route-5, ``TILE_INSERTION_PS`` 150.6 ps)
the same report reads 547.2 ps and 77.7 ps at SS, and 343.9 ps and 53.5 ps at
FF (run top-route-4, on the earlier tile: 526.6, 67.0, 325.1 and 44.2 ps).

Both meet the specification's 590 ps and 100 ps. The spread inside one tile
is 7.2 ps at SS (late arrivals only); the tiles' own spread comes from their
clock pins, which lie 76 to 296 um apart across the die.

The script was run on three bad inputs and failed each time (exit 1): the SS
file with every register of ``u_tile[13]`` 150 ps late (skew 179.6 ps,
insertion 644.9 ps, both reported), the SS file without ``u_tile[7]`` ("no
registers of u_tile[7]"), and a file that does not exist. The bad files were
made with awk and grep in ``build/top/bad`` and are not kept.

Not done
--------

The top trunk and distribution took about 300 to 390 ps to the tile pins at
SS, over the plan's 290 ps; the total meets 590 ps because the tile's own
tree is 145 ps, not the plan's 230 ps. No run tried a hand-built tree to the
tiles.
