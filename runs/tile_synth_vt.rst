Tile synthesis: threshold mix and port timing
=============================================

Runs tile-synth-1a to 1d synthesized the first tile RTL at SS with LVT and
SLVT libraries, the functional constraints and the same register settings.
They differ in two settings of the layout estimate and in one cell bar:

=========  ==========  ============  ==========  ==========  ========  ==========
run        SLVT price  tree latency  FAx1 barred  cells       area um2  estimate
=========  ==========  ============  ==========  ==========  ========  ==========
1a         0.6         default       no          13,316      2106.4    -46 ps
1b         0.6         0             no          13,336      2103.5    +1 ps
1c         0.6         0             yes         16,327      2467.8    0 ps
1d         0.2         0             no          13,280      2097.6    +3 ps
=========  ==========  ============  ==========  ==========  ========  ==========

The SLVT price is the share by which an SLVT twin counts as larger than its
LVT cell. The estimate is the synthesis program's own slack after its layout
estimate (wires, clock tree, port buffers).

In 1a the latest path ran from ``g_phase[1].u_wsum.res_wsum[26]`` to the
output ``res_wsum[58]``. The estimate charged the clock tree's depth to every
output path, although the port budgets count from the mean clock arrival at the
registers, where the tree's depth cancels. With the tree latency figure at 0
(1b) the outputs met and the latest path moved inside the tile, to the rotation
products (``u_cfg.g_phase[1].active_cos[12]`` to
``g_phase[1].u_rot.g_term[0].prod_sum[26]``).

Barring the full-adder cell (1c) added 3,000 cells and 17 % of area for no
gain. A lower SLVT price (1d) gained 2 ps for 3.3 % SLVT cells against 0.2 %.

We kept 1b: SLVT price 0.6, tree latency 0, FAx1 allowed. Its SLVT share is
0.2 % of the cells (28 of 13,336). The first synthesis count of the tile is
13,336 cells with 3,066 flops, about half of the 26,000 cells that the
specification estimates.

Not checked: the synthesis estimate is not sign-off timing; tile-place-1 is the
first timing on a placement.
