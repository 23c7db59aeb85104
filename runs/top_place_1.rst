Top placement 1: floorplan, pins, power grid, scan and placement of cpr_top
===========================================================================

These runs took the top RTL of 2026-12-19 with ``N_TILES`` 16 through
synthesis (the tile as a black box with its Liberty view), floorplan, pins,
power grid, global placement, scan stitch and placement with repair at SS.
The tile's views were those of tile-place-1 (``build/tile/views``), written
from the placed tile with an ideal clock, so ``TILE_INSERTION_PS`` was 0. RTL
was still landing between runs, so each figure below names its run. Every
stage ran on four threads and took under a minute; ``make top-report`` from
synthesis takes about three minutes.

Floorplan
---------

The tile is 65.61 um square (tile-place-1), not the plan's 80 um, so the
outline is smaller than the specification's table gives for ``T`` = 80 um.
The floorplan script (``scripts/floorplan_top.py``) gives, with a spine of
64.8 um asked and the tile's real size:

=========  =======  ======================  ======
N_TILES    columns  outline (um)            aspect
=========  =======  ======================  ======
12         2 + 1    295.920 x 319.680       1.080
13 to 16   2 + 2    371.520 x 319.680       1.162
=========  =======  ======================  ======

Both are within 1.2:1, so the case of the design review (R8) is answered for
12 and 16 tiles. The 12-tile floorplan was built through the power grid
(run top-fp12, its own synthesis with ``N_TILES`` 12) and passed both checks.

Tile corners sit on the M4 track pitch in y and on a 0.432 um grid in x, so
the tiles' M4 pins lie on the top's tracks. The plain channels come out at
11.958 um between rows and 11.718 um between columns; the margins at 10.368
(west), 10.032 (south), 10.422 (east) and 11.334 um (north); the spine at
64.854 um. Rows exist only in the spine and in the south margin west of it,
which is kept for the clock trunk (a soft blockage, so global placement leaves
it free). The row cutting kept about 10 um clear beside the tiles' pin edges,
not the 2 um asked, so the row-node strips start 10.2 um in from the spine
edges.

Placement regions, by instance name: each row node's level-2 registers and
their input cones in an 8 um strip beside its tile pair; tree levels 3 to 5,
``cpr_perr``, ``cpr_loop``, ``cpr_nco`` and ``cpr_derot`` in the centre of the
spine across rows 1 and 2; ``cpr_apb`` and ``cpr_cdc`` at the north end.

Pins: ``s_axis_*`` on the west edge and ``m_axis_*`` on the east edge, each
57 pins at 0.192 um centred on the middle channel (153.8 to 164.6 um); APB on
the north edge above the spine (83 pins at 0.72 um); ``clk`` at x = 5.0 um and
``rst_n`` at 6.0 um on the south edge; the 106 test ports on the south edge
under the spine.

Power grid: M1 and M2 rails, M5 straps every 5.4 um in the spine and margins,
and a mesh of 1.6 um straps on M8 and M9 at 10.8 um pitch over the whole die,
with its pins on M9. Each tile's M5 supply pins join the M8 straps by stacked
vias. ``check_power_grid`` found every shape of VDD and VSS connected.

Scan (top-place-5): 3,830 flops were swapped to SDFH after the floorplan; the
20 flops of ``cpr_sync2`` and ``cpr_rst_sync`` stay plain (below). After
global placement the top's chains were stitched by location: 48, 49 and 50 on
``clk`` with 1,097, 1,097 and 1,095 flops and 51 on ``pclk`` with 541.
``scan_en`` reaches its 3,906 pins through 180 buffers in 13 levels.

========================================================  ============================================
flops left off the chains                                 reason
========================================================  ============================================
``u_cdc.u_sync_*.first_stage``, ``second_stage`` (14)     synchroniser: nothing may stand before the
                                                          first stage, and no chain may end on it
``u_rst_sync_core.release_stages[1:0]``,                  asynchronous reset; the kit has no scan flop
``u_rst_sync_apb.release_stages[1:0]``                    with one
``u_rst_sync_core.rst``, ``u_rst_sync_apb.rst``           the domain's reset; ``test_mode`` bypasses
                                                          the synchroniser in front of it
========================================================  ============================================

What each run decided
---------------------

top-place-1. The first placement with the tile's views met setup (WNS
+4.1 ps) but broke two targets. The scan swap makes new instances, and it ran
after the regions were made, so the regions lost all their members: 982
registers, 5,549 logic cells and 9,778 buffers lay in the channels and
margins, outside the spine. SLVT reached 33.1 % of the top's cells, over the 32 % of the
specification. Fixes: the swap now runs before the regions, and rows exist
only in the spine and the trunk's margin, so the channels stay plain.

top-place-1-lvt (trial on the same database). Setup repair with LVT alone
left WNS at -152.5 ps, TNS at -71,367.6 ps, 885 endpoints failing. So SLVT is
needed, and the placement stage now repairs with LVT first and frees SLVT only
for a second pass on what is left.

top-place-2 failed in global placement: ``GPL-0303 Region node_0 has no free
row area``. The row-node strips lay in the 10 um that the row cutting keeps
beside the tiles' pin edges. The strips now start past it, and the floorplan
stage fits each box onto the rows that cross it.

top-early-1 failed: ``constraints/cpr_top.shift.sdc:36: stoi``. A braced list
left ``$pclk_chain`` unexpanded in a port name. Fixed, and the shift SDC was
read again by the timer on its own before the next early run.

top-place-3. With the regions holding only registers, the centre region was
nearly empty: the placer keeps other cells out of a region, so the units'
logic sat beside it, not around its registers. WNS +43.6 ps, SLVT 19.5 %.
The regions now take each register's input cone as well (cells that several
cones share go to the first region that claims them, row nodes first).

top-place-4 took the cones into the regions: WNS +44.0 ps, SLVT 14.5 %.
top-place-5 is the same flow after small script edits, on the RTL of a few
minutes later (20,626 cells synthesized), and is the current placement.

Results
-------

========================================  =============  =============  =============  =============
figure                                    top-place-1    top-place-3    top-place-4    top-place-5
========================================  =============  =============  =============  =============
cells synthesized                         20,614         20,597         20,597         20,626
cells placed (taps aside)                 34,073         24,862         26,578         25,062
registers and clock gates                 3,954          3,909          3,909          3,910
buffers and inverters                     16,785         7,580          8,943          7,276
cell area (um2)                           4,873.0        3,643.5        3,759.2        3,812.6
SLVT share                                33.1 %         19.5 %         14.5 %         13.7 %
cells in channels and side margins        16,309         0              0              0
cells in the trunk margin                 not counted    not counted    230            186
setup WNS / TNS at SS (ps)                +4.1 / 0       +43.6 / 0      +44.0 / 0      +34.8 / 0
global placement overflow                 not kept       not kept       0.0964         0.0986
early sign-off                            not run        PARTIAL        PARTIAL        PARTIAL
========================================  =============  =============  =============  =============

Timing is read from ``6_place.odb`` with the functional constraints, placement
parasitics and ideal clocks (``flow/top/7_report.tcl``, ``build/top/7_report.txt``).
The ten worst setup paths of top-place-5:

========  ==========  ======================================  ======================================
slack ps  arrival ps  start (stage)                           end (stage)
========  ==========  ======================================  ======================================
34.8      849.2       ``u_derot.product_qs_q[1][11]`` (1)     ``u_bcast.sym_in_data[35]`` (2)
35.6      848.5       ``u_derot.product_qs_q[1][11]`` (1)     ``u_bcast.sym_in_data[34]`` (2)
35.6      848.6       ``u_derot.product_qs_q[1][11]`` (1)     ``u_bcast.sym_in_data[38]`` (2)
35.6      848.5       ``u_derot.product_qs_q[1][11]`` (1)     ``u_bcast.sym_in_data[36]`` (2)
42.8      847.3       ``u_loop.freq_word[0]`` (14)            ``u_slip.freq_average[29]`` (14)
46.5      838.2       ``u_derot.product_qs_q[1][11]`` (1)     ``u_bcast.sym_in_data[33]`` (2)
46.5      838.2       ``u_derot.product_qs_q[1][11]`` (1)     ``u_bcast.sym_in_data[40]`` (2)
46.9      837.9       ``u_derot.product_qs_q[1][11]`` (1)     ``u_bcast.sym_in_data[32]`` (2)
46.9      837.9       ``u_derot.product_qs_q[1][11]`` (1)     ``u_bcast.sym_in_data[37]`` (2)
46.9      837.1       ``u_derot.product_qs_q[1][11]`` (1)     ``u_bcast.sym_in_data[28]`` (2)
========  ==========  ======================================  ======================================

The worst path into each stage of the pipeline (specification, pipeline and
latency), top-place-5:

========  ==========================================  ==========================================
slack ps  stage (end)                                 from
========  ==========================================  ==========================================
136.6     0 input register                            port ``s_axis_tdata[19]``
49.4      1 derotation products                       15 NCO sine and cosine register
34.8      2 broadcast register                        1 derotation products
207.3     3 tile input pins                           2 broadcast register
114.2     9 tree levels 1 and 2                       8 tile output pins (``u_tile[7]``)
96.3      10 tree levels 3 and 4                      9 tree levels 1 and 2
50.9      11 tree level 5 and winning offsets         10 tree levels 3 and 4
295.0     12 pair error                               11 winning offsets
59.2      13 gain products                            12 pair error
71.1      14 integrator and frequency word            13 gain products
88.9      15 NCO phase                                15 NCO phase (its own loop)
109.9     15 NCO sine and cosine register             15 NCO phase
42.8      14 slip and lock detectors                  14 frequency word
100.7     port ``m_axis_*``                           13 output register
90.1      port ``scan_out`` (tile chains)             tile scan output
========  ==========================================  ==========================================

No path misses, so no RTL path is reported for rework. The nearest stages are
the derotation sums into the broadcast register (cycle 2, 34.8 ps), the slip
detector's frequency average (42.8 ps) and the derotation products (cycle 1,
49.4 ps). Between runs on moving RTL the worst slack moved between +32 and
+52 ps, so about 30 ps is what placement can count on.

Spine width
-----------

A global route of top-place-4, run as a trial outside the flow (M2 to M7,
capacity reduced by 25 %), left one gcell edge one track over its reduced
capacity and none over the full one; the fullest gcell took 89 % of what
detailed routing can fill, at (194.9, 103.7) um in the centre region. Setup
on the global routes read +52.6 ps. The spine's routing is not short at
64.8 um; its final width is for the routing stage to set.

Sign-off
--------

``signoff run signoff/cpr_top.toml --early build/top/6_place.def`` gave
SIGNOFF PARTIAL on top-place-3, top-place-4 and top-place-5: lock, placement
(taps), sdc, constrained and exceptions pass in both modes; on top-place-5
18,749 timed endpoints, 14 exceptions, 2,060 excepted endpoints (the crossings and the
reset inputs) and a longest maximum delay of 0.941 ns. The crossing endpoints
are found from the netlist by the constraints themselves: 489 from ``pclk``
to ``clk`` (3 synchroniser first stages and 486 shadow copies) and 22 from
``clk`` to ``pclk`` (4 first stages and 18 snapshot loads).

The check that CI runs (``make top-ci``, the same early run on the synthesized
netlist) gave SIGNOFF PARTIAL as well: 11,081 timed endpoints, the same 14
exceptions; placement is not applicable to a netlist.

Not done
--------

No clock tree, routing, extraction or hold repair: clocks are ideal,
parasitics are placement estimates, and no hold figure exists. The tile's views
carry an ideal clock; once they come from the tile's clock tree,
``TILE_INSERTION_PS`` must be set to the tile's measured insertion delay, and
the top placed again. The crossings, structure and equivalence checks of
sign-off need a final layout and were not run. The synthesized top holds
20,626 cells against the specification's estimate of 18,000; placed, with
buffers, 25,062.
