Top IR 1 to 3: where the static drop goes, and three routed grids of cpr_top
==========================================================================

Top-route-6 missed the static-drop limit at the tile pins: 3.56 % on VDD and
3.72 % on VSS (limit 3 %, the specification's top share 2 %), and 4.56 % and
4.59 % summed with the tile's own drop by ``scripts/ir_sum.py`` (limit 3 %).
This record splits that drop by layer, and gives three routed grids, each
judged with sign-off's power and ir checks on its own routed layout.

How the split was measured
--------------------------

Sign-off's ir check writes, for each rail, the script it runs in OpenROAD
(``ir/VDD.tcl``, ``ir/VSS.tcl`` in the run folder): the routed database,
each cell's power, the 126 bump points of the rail, and the sheet and cut
resistance of every layer. For the split, copies of that script ran outside
the run folder, each with one group of layers set to 1e-6 ohm (ideal), and
the worst drop was read again. The drop that a group removes when it is made
ideal is its share. The shares overlap a little (current takes other paths
once one layer is ideal), so they do not add up exactly to the total. The
copies are what-ifs on the same layout, not layouts; sign-off's own figures
are in the first column.

Groups: M9 (the bumps' straps), V8 (M8 to M9 arrays), M8, the stack
(V5, M6 pads, V6, M7 pads, V7), and M5 (the tiles' M5 supply pins and the
core's M5 straps).

What the drop map showed on top-route-6
---------------------------------------

Worst points: VDD at the M5 pins of ``u_tile[7]`` (329.8, 120.4) um, VSS at
those of ``u_tile[1]`` (41.4, 42.8) um, the tiles next to the outermost bump
columns of each rail.

==========  =====  ==================================================
rail        total  share by layer group (points of %)
==========  =====  ==================================================
VDD         3.56   M5 2.55, M9 0.67, M8 0.60, stack 0.44, V8 0.08
VSS         3.72   M5 2.39, M9 1.02, M8 0.71, stack 0.58, V8 0.17
==========  =====  ==================================================

Two thirds of the drop was on M5. The edge currents of the ir check
(``ir/VDD.current.csv``) show why. The solver draws each tile's current at
one node of each of its M5 supply pins, in the pin's middle: for
``u_tile[7]`` at y = 120.41 um, the tile's centre line, where 0.83 mA and
0.86 mA arrive along the pin from the stacks on both sides. With M8 at
1.6 um every 10.8 um per rail, the nearest stacks on a pin stood 4.7 and
5.5 um away, on a pin 0.12 um wide (3.9 ohm/um). The 0.12 um core M5 straps
carry up to 1.5 mA out of a stack in the same way. The tile's own run counts
its drop from these pins inward, with the pins ideal, so this part belongs
to the top: it is set by how far apart the top puts the stacks on each M5
pin and strap.

What this confirms and refutes of the review's reading:

- M8 was 1.6 um in every 10.8 um per rail, half M9's density, and carries no
  signal: confirmed, and it cost 0.6 to 0.7 points directly. Its larger cost
  was indirect: it set the stack pitch along every M5 pin and strap.
- The tiles draw about 3 W/mm2 (12.7 mW in 4,305 um2): the current per pin
  is what the M5 share scales with.
- The worst pins sit by their rail's outermost bump column: confirmed, and
  still so after the change (below); M9 carries 0.6 to 1.0 points there.
- The 8-row stacks (the DRC fix) cost 0.4 to 0.5 points against 20 rows:
  confirmed (the stack share, 0.44 and 0.58). A stack that keeps more cuts
  in one crossing breaks M6.W.2; more crossings, each with a legal 8-row
  stack, keep the cuts instead (attempts 2 and 3).

The three grids
---------------

Each was built by the whole top flow from the pin database of top-route-6
(same synthesis netlist, tile views and floorplan), with ``flow/top/3_pdn.tcl``
as committed at the time and ``TOP_M8_WIDTH_UM`` and ``TOP_M8_PITCH_UM`` set
for the trial, into ``build/ir_a``, ``build/ir_b`` and ``build/ir_c``
(four threads each), and then ``signoff run signoff/cpr_top.toml -D
top_build=build/ir_X --only power,ir`` (``routing`` too for ir_c).

top-ir-1 (``build/ir_a``): M8 at 1.6 um every 5.4 um per rail, M9's density.
  Twice the stacks, half the M8 resistance. Router: 0 violations.
top-ir-2 (``build/ir_b``): M8 at 0.6 um every 2.7 um per rail. Four times the
  stacks of top-route-6, each the legal 8-row stack (0.6 um M6 pads), and
  22 % of the die in M8 per rail (15 % before). The router left 5 Rect Only
  markers on M5, all on supply shapes: core M5 straps of the channels that
  the grid generator ran on into a tile, 3 to 5 um past its edge, to the next
  M8 strap of their rail, where a stack stood on the strap's end. Such straps
  were in top-route-6 too (58 pieces over tiles); the tile routes its own
  signals on M5.
top-ir-3 (``build/ir_c``): top-ir-2's grid, with every core M5 strap cut back
  to the tile's 2 um halo, and the stacks and pads on the part cut away
  removed (145 straps; ``check_power_grid`` then passes on both rails).
  Router: 0 violations.

=========================  ==============  ==============  ==============  ==============
figure                     top-route-6     top-ir-1        top-ir-2        top-ir-3
=========================  ==============  ==============  ==============  ==============
M8 per rail                1.6 / 10.8 um   1.6 / 5.4 um    0.6 / 2.7 um    0.6 / 2.7 um
drop VDD (sign-off)        3.56 %          1.99 %          1.66 %          1.66 %
drop VSS (sign-off)        3.72 %          2.42 %          1.88 %          1.88 %
VDD split: M5, M9, M8      2.55 0.67 0.60  1.07 0.38 0.41  0.58 0.59 0.45  0.70 0.63 0.45
VDD split: stack, V8       0.44 0.08       0.49 0.11       0.35 0.12       0.35 0.12
VSS split: M5, M9, M8      2.39 1.02 0.71  1.48 0.82 0.49  0.97 0.87 0.59  0.85 0.87 0.59
VSS split: stack, V8       0.58 0.17       0.42 0.12       0.38 0.17       0.38 0.17
worst VDD pin              u_tile[7]       u_tile[11]      u_tile[3]       u_tile[3]
worst VSS pin              u_tile[1]       u_tile[1]       u_tile[13]      u_tile[13]
sum with the tile (1)      4.56 / 4.59 %   2.99 / 3.29 %   2.66 / 2.75 %   2.66 / 2.75 %
router violations          0               0               5 (Rect Only)   0
flow setup SS / hold FF    +29.0 / +9.8    +45.2 / +12.8   +48.2 / +5.9    +31.0 / +10.8
wire on M6 / all           198 / 674 mm    196 / 670 mm    187 / 674 mm    187 / 681 mm
power at TT                219.5 mW        219.9 mW        219.6 mW        220.1 mW
=========================  ==============  ==============  ==============  ==============

(1) VDD / VSS: the top's worst tile pin plus the tile's own 0.996 % and
0.870 % (tile-route-2), as ``scripts/ir_sum.py`` adds them.

The worst VDD pin of top-ir-3 is again in a tile's middle (329.8, 42.8) um,
next to the outermost VDD column; the worst VSS pin (41.4, 275.5) um next to
the outermost VSS column. After the change M5, M9 and M8 carry about equal
shares. The flow's setup and hold figures move by the usual few ps of a new
placement; sign-off's timing was not run on these trial layouts.

top-ir-3's grid is committed as the design (``flow/top/3_pdn.tcl``). It meets
the 3 % limit and the 2 % top share on both rails, and the sum with the tile
is under 3 %, with 0.25 to 0.34 points to spare.

DRC of top-route-6
------------------

The deck ran on top-route-6 alone (``signoff run signoff/cpr_top.toml -D
top_build=build/top/route_6 --only drc -j 4 --out build/top/so_drc6``,
65 minutes, 244 of the die's 1,216 windows). M6.W.2 and V7.M7.EN.1 are gone
(806 and 148 on top-route-5): the 8-row stacks fixed both. Three V4.S.1-2-3
markers remain, at (75.92, 42.83), (75.92, 112.91) and (153.25, 268.04) um:
the ``clk`` pin of ``u_tile[1]`` and the ``scan_in[0]`` pins of ``u_tile[5]``
and ``u_tile[12]``. At both pins the tile's own router dropped a V4 cut onto
the pin shape itself (``clk`` at (65.532, 32.796) um in the tile, ``scan_in[0]``
at (65.532, 25.308) um) and left the pin upward on M5. The abstract carries
no cut layers, so the top's router put its own V4 on the same pin within
33 nm of the tile's. The cure is in the tile's abstract, with the end-of-line
markers.

DRC of top-ir-3
---------------

The deck ran on top-ir-3 alone (``signoff run signoff/cpr_top.toml -D
top_build=build/ir_c --only drc -j 4 --out build/ir_c/so_drc``, 62 minutes,
244 windows): no M6.W.2 and no V7.M7.EN.1 with four times the stacks, and
2 V4.S.1-2-3 at the ``clk`` pins of ``u_tile[1]`` and ``u_tile[5]`` (the tile
of that trial, before its pin edge was kept free of cuts: run record of
closure 1). 124,986 markers lie in 17 rules that stock blocks break too,
which the check does not judge (85,946 in 15 rules on top-route-6).

Not done
--------

- Sign-off's timing and LVS were not run on the trial layouts; they run
  on the next whole build.
- The split is by ideal-layer what-ifs; the solver's node voltages are not
  written by the check, and the heat map of OpenROAD did not fill in batch
  mode (GUI-0072).
