Tile placement 1: first placed tile and its views
=================================================

Run tile-place-1 took the tile RTL of 2026-12-19 through synthesis (settings of
tile-synth-1b), floorplan, scan swap, taps and power grid, global placement,
scan stitch and placement with repair, all at SS with derates and uncertainty
in. ``make tile`` ran it in under a minute a stage on four threads.

Floorplan and scan
------------------

The netlist holds 13,336 cells. Counted with each DFFHQN as its SDFH twin
they cover 2,327.0 um2, so a square core of 63.45 um gives a starting
utilization of 57.80 %, the nearest to 58 % that whole rows allow. The die is
65.61 um square (1.08 um margin). All 279 signal pins sit on the east edge on
M4: the clock at the middle (y 32.80 um), the inputs from 24.9 to 43.7 um,
test phase 0's results above them (44.1 to 63.5 um) and test phase 1's below
(2.1 to 23.9 um). The grid has M1 and M2 rails and M5 straps every 5.4 um,
which are the supply pins.

All 3,066 flops were swapped to SDFH and stitched into three chains of 1,022
flops each, one clock, no flop left out (``scripts/tile_check.py``).
``scan_en`` drives its 3,403 pins through a tree of 324 buffers in 8 levels.
The placement stages read the functional constraints with ``scan_en`` left
free, so the scan enable and the shift paths are timed and repaired at the
functional clock; sign-off holds ``scan_en`` low in ``func`` and high in
``shift``. That is stricter than either mode, and is why the tree is deep.

Results
-------

=========================  ==============================
figure                     tile-place-1
=========================  ==============================
cells synthesized          13,336
cells placed               14,268 (taps left out)
SLVT share                 9.7 % (1,386 cells)
utilization                59.99 % (60.50 % with taps)
setup WNS / TNS at SS      +42.8 ps / 0 ps
hold at SS, ideal clock    +9.1 ps
global placement overflow  0.0992
=========================  ==============================

The RTL's later renaming of the tile's registers (``prod_*`` to
``product_*`` and the like) gave the same netlist size and the same figures
when the flow was run again.

Timing is read from ``place.odb`` with the functional constraints as signed off
(``scan_en`` held low) and placement parasitics. The ten worst setup paths all
end at the tile's outputs (stage 8):

========  ==========  =====  ==============================================  ================
slack ps  arrival ps  cells  start                                           end
========  ==========  =====  ==============================================  ================
42.8      117.2       3      ``g_phase[0].u_wsum.res_wsum[5]``               ``res_wsum[5]``
43.2      116.8       3      ``g_phase[1].u_dly.res_sym[38]``                ``res_sym[94]``
43.4      116.6       3      ``g_phase[0].u_wsum.res_wsum[3]``               ``res_wsum[3]``
44.1      115.9       3      ``g_phase[0].u_wsum.res_wsum[2]``               ``res_wsum[2]``
44.2      115.8       3      ``g_phase[0].u_wsum.res_wsum[9]``               ``res_wsum[9]``
44.5      115.5       3      ``g_phase[0].u_wsum.res_wsum[17]``              ``res_wsum[17]``
45.1      114.9       3      ``g_phase[0].u_wsum.res_wsum[4]``               ``res_wsum[4]``
45.4      114.6       3      ``g_phase[0].u_wsum.res_wsum[16]``              ``res_wsum[16]``
45.5      114.5       3      ``g_phase[0].u_wsum.res_wsum[18]``              ``res_wsum[18]``
46.2      113.8       3      ``g_phase[1].u_wsum.res_wsum[16]``              ``res_wsum[48]``
========  ==========  =====  ==============================================  ================

Each is flop, inverter and output buffer into 10 fF, against the 160 ps that
the 80 % output budget and the uncertainty leave. The worst endpoint of each
stage:

========  =====  ==========================================
worst ps  ends   stage
========  =====  ==========================================
42.8      176    8 tile output port
48.1      3      scan chain output port
49.7      1996   8 window sums
55.4      19     valid pipeline
71.7      228    5 rotation sums, round, saturate
73.0      772    4 rotation products
158.2     112    7 squared distance
181.4     317    configuration (tile_cfg)
187.3     116    3 tile input register
190.4     2016   8 delay line and output register
457.8     112    6 slice and error
========  =====  ==========================================

No path misses, so no RTL path is reported for rework. The nearest internal
stage is the window sum (49.7 ps to spare).

Sign-off and views
------------------

``signoff run signoff/cpr_tile.toml --early build/tile/place.def`` gave
SIGNOFF PARTIAL: lock, placement (taps), exceptions, constrained and sdc pass
in both modes. The first abstract views are in ``build/tile/views/``
(``cpr_tile.lef``, ``cpr_tile_ss.lib``, ``cpr_tile_tt.lib``,
``cpr_tile_ff.lib``), each Liberty file from its own session with one corner
and the functional constraints without ``set_driving_cell``.

Not done
--------

No clock tree, routing or extraction: the clock is ideal, parasitics are
placement estimates, and hold at FF is not checked. The views carry an ideal
clock, so their clock-to-output and check times will move once the tile has a
tree; they must be written again then. The tile is about half the size that
the specification estimates (14,268 placed cells against 26,000, and 65.6 um
against the plan's 80 um side), which changes the top's outline and the
choice of ``N_TILES``.
