Hand-off views
==============

Indravati-CPR is handed to chip integration as two hardened levels: ``cpr_tile``
and ``cpr_top``, which holds sixteen tile instances. Each level comes as GDS, a
LEF abstract, Liberty timing models at SS, TT and FF, the routed netlist, its
extraction and its constraints for each mode and corner. The tile also comes
with its pin order. The run records stay in ``runs/``, and the integration
notes (supplies, clocks, resets, test, pins and placement) are a page of their
own ("Integration notes").

This page describes release 1.3, a metal-only change of release 1.2, which
was one of release 1.1. The top is 1.1's routed top with one patch for both
releases: four spare cells in use and sixteen nets routed again, on M1 to M7
(specification, "Resets", "Phase error and loop filter" and "Slip
detector"). Every base layer of the top is 1.1's, the same cells in the same
places, fill included, and so is its supply grid (M8, M9, V7, V8). The tile
is 1.1's byte for byte, and so are its LEF abstract and pin order. The top's
abstract keeps 1.1's size, site and pins, and its obstructions on M3, M4 and
M6 change over the patch ("Release 1.3: the metal-only change", below).
Release 1.1 was a base-layer revision of
release 1.0 with the same RTL, ports, pins, outline and tile pin order, which
added the input buffers at the top's pins and the spare cells. The sections
after the next two describe the views as release 1.1 built them, with the
figures of its release build signoff-5, its views handoff-5 and its release
runs release-2, and of release 1.0 (signoff-4, handoff-4) beside them where
they moved. The views of 1.3 (handoff-10, from its release build signoff-10)
are built by the same targets; what changed in them, and their two checks,
are in the next section.

Release 1.3: the metal-only change
----------------------------------

The patch (``eco/1.3/spares.patch``, written by ``scripts/eco_map.py``) takes
four spares of the top into use:

========================  ==========================================================
spare                     function
========================  ==========================================================
``spare_12_ao21x1_0``     release 1.2: ``u_slip.armed``'s data,
                          ``(old D & int_clear's QN) | rst``
``spare_2_and2x2_0``      ``u_reduce.valid_level2``'s data, ``old D & tile_rst_n``
``spare_15_and2x2_0``     ``u_loop.int_clear``'s QN and the lock flag, into the root
                          buffer of that QN's tree (the 56 registers of the
                          integrator and the frequency word read it)
``spare_17_invx2_0``      the lock flag from ``u_slip.lock``'s QN, 16 um from that
                          register, over the 88 um to ``spare_15_and2x2_0``
========================  ==========================================================

The scan input that the ``int_clear`` tree fed (``u_loop.integrator[8]``) now
takes ``u_loop.int_clear``'s QN itself, so every chain keeps its order. No
cell is added, removed, moved or resized, no spare flop is used, and no gate
is left without a load. The touched nets are routed in a scratch session in
which every other net is held (``flow/eco/1_patch.tcl``) and copied into
1.1's DEF (``scripts/eco_splice.py``). Measured on the GDS of 1.1 against
1.3 (``scripts/gds_layers.py``, signoff-10):

===================  ===========================================================
masks                in 1.3
===================  ===========================================================
M1 to M7             changed (wires of the sixteen nets; on M4 to M7 the pieces
                     that moving a load took out, and new wire)
V1 to V6             changed (vias of the sixteen nets)
V0, M8, M9, V7, V8   held: the same shapes as 1.1
base layers          held: the same cells in the same places
===================  ===========================================================

Measured against 1.1's hand-off (handoff-5) in handoff-10 (``make
handoff-unchanged``): the tile's LEF abstract and pin order are 1.1's byte
for byte, and the top's abstract has 1.1's size, site and pins. Its
obstructions differ where the patch's wiring changed
(``runs/handoff_10_lef_compare.txt``; 1.1's abstract written from the rebuilt
1.1 top, equal to handoff-5's by digest):

=========  =========  =======  =====  =================================
layer      in 1.1     removed  added  box of the changes (um)
=========  =========  =======  =====  =================================
M3         22,149     5        4      157.3, 191.9 to 193.5, 193.2
M4         16,249     27       19     171.0, 59.8 to 199.9, 110.3
M6         11,765     19       14     198.1, 169.5 to 203.7, 202.3
=========  =========  =======  =====  =================================

Every other obstruction layer is 1.1's. The chip routes nothing over the block
("Integration notes", "Keep-outs and routing over the block"), and the boxes
lie well inside the outline, so the changed obstructions change nothing for
it. The other views change with the patch: the top's GDS,
netlist, SPEF and Liberty models. The tile's views are 1.1's.

Both checks of the views pass in handoff-10: every hand-off SDC in plain
OpenSTA is within 0.69 ps of sign-off (the tile's setup at TT), and every
Liberty model of both levels agrees with flat timing within 3 ps at SS, TT
and FF, with 1.1's worst rows (the tile -0.97 ps at ``res_sym[93]``, the top
+1.89 ps at ``scan_out[22]``).

Release 1.2: the metal-only change
----------------------------------

The patch (``eco/1.2/spares.patch``, written by ``scripts/eco_map.py``) takes
the spare ``spare_12_ao21x1_0`` (cluster 12, at 198.774, 79.920 um) into use
for the data input of ``u_slip.armed``:

============================  ===============================================
pin of the spare              net
============================  ===============================================
``A1``                        ``eco_1_2_1``, new: the old data function, from
                              ``_40648_`` (AO21x1), which drove ``_24030_``
``A2``                        ``net1004``: ``u_slip.int_clear``'s QN, buffered
``B``                         ``net1074``: the core reset, a leaf of its tree
``Y``                         ``_24030_``: the data net of ``u_slip.armed``
============================  ===============================================

The three inputs leave the cluster's tie net ``spare_12_tie_lo``. Five nets
changed (``eco_1_2_1``, ``_24030_``, ``net1004``, ``net1074`` and the tie
net); every other net keeps its wiring word for word in the DEF
(``scripts/eco_check.py``). No cell is added, removed, moved or resized, and
no gate is left without a load.

The patch is routed in a scratch session that reads 1.1's routed top as DEF
(``flow/eco/1_patch.tcl``): every net that the patch does not touch is made
special there, its wires and vias copied into special wiring, which the router
takes as fixed, so that no neighbour moves; the touched nets keep their wires,
and what the router adds to them is held to M2 and M3. ``scripts/eco_splice.py``
then copies the five nets' items from the scratch DEF into 1.1's DEF, which is
the patched layout; every other line of it is 1.1's. Measured on the GDS of 1.1
against 1.2 (``scripts/gds_layers.py``, runs signoff-7, signoff-8 and
signoff-9, each with the same report):

===================  ===========================================
masks                in 1.2
===================  ===========================================
M1, M2, M3           changed (wires and via landings of the five nets)
V1, V2               changed (vias of the five nets)
V0, V3, M4 to M9,    held: the same shapes as 1.1
V4 to V8
base layers          held: the same cells in the same places
===================  ===========================================

Measured against 1.1's hand-off (handoff-5) in handoff-7, handoff-8 and handoff-9: the LEF abstracts of
both levels and the tile's pin order are 1.1's byte for byte (``make
handoff-unchanged``; ``scripts/lef_compare.py`` finds every obstruction layer of
the top equal, ``runs/handoff_7_lef_compare.txt``). A first build of 1.2 (commit 84d30e9, handoff-6) had routed the
patch in the routed database with M4 allowed; five of the top's 16,249 M4
obstructions were then replaced by six over the patch
(``runs/handoff_6_lef_compare.txt``). The other views change with the patch:
the top's GDS, netlist, SPEF and Liberty models. The tile's views are 1.1's.

Both checks of the views pass in handoff-9 (and in handoff-8 and handoff-7,
whose views are the same): every hand-off SDC in plain
OpenSTA is within 0.69 ps of sign-off (the tile's setup at TT), and every
Liberty model of both levels agrees with flat timing within 3 ps at SS, TT
and FF, with 1.1's worst rows (the tile -0.97 ps at ``res_sym[93]``, the top
+1.89 ps at ``scan_out[22]``).

Building them
-------------

``make handoff`` collects every view into ``build/handoff/``. It reads the
routed tile, the routed top and the whole sign-off run of each, and never
rebuilds any of them. The tile flow, the top flow through its route report and
both whole sign-off runs come first: ``make signoff`` makes all of them and
writes the runs where the hand-off reads them (``build/signoff/cpr_tile``,
``build/signoff/cpr_top``). The inputs are named by these
variables:

============================  ==============================  ======================================
variable                      default                         what it names
============================  ==============================  ======================================
``TOP_FINAL``                 ``build/top``                   routed top: ``final.def``,
                                                              ``final.gds``, ``final.v``
``HANDOFF_TILE``              ``build/tile``                  routed tile (``final.odb``, ``.def``,
                                                              ``.gds``, ``.v``), with its flow's
                                                              views in ``views/``
``HANDOFF_TILE_SIGNOFF``      ``build/signoff/cpr_tile``      the tile's sign-off run
``HANDOFF_TOP_SIGNOFF``       ``build/signoff/cpr_top``       the top's sign-off run
``HANDOFF_TILE_SPEF``,        ``parasitics/SS.spef`` of the   extraction handed over, from which
``HANDOFF_TOP_SPEF``          sign-off run                    both levels' timing models are written
============================  ==============================  ======================================

The views of run handoff-5 were built with these defaults, from the build of
the release run signoff-5. A frozen copy of a routed run and its sign-off can
be named instead. The views of run handoff-1 were built so:

.. code-block:: sh

   make handoff HANDOFF=build/h_handoff TOP_FINAL=build/top/route_6 \
       HANDOFF_TILE_SIGNOFF=build/tile/so_full3 HANDOFF_TOP_SIGNOFF=build/top/so_route6

A missing or empty input stops the target with a non-zero exit before
anything is written. A failed step stops it too, and so does an extraction
that is not of the layout handed over: ``scripts/handoff_spef_match.py`` holds the
SPEF's nets to the DEF's routed nets, and a sign-off run of an earlier route
differs in thousands of repair and hold buffers' nets. In handoff-5 every
routed net had its extraction and no extracted net lay outside the layout
(17,031 nets of the tile, 35,101 of the top; 16,957 and 34,356 in
handoff-4). The timing models of both levels are written from that
extraction, one layout session per corner and one session at a time: the
tile's by ``flow/handoff/tile_views.tcl`` and the top's, with its LEF, by
``flow/handoff/top_views.tcl``. The tile's LEF is its flow's own view. Logs,
the measured clock arrivals and the derived constraints go to
``build/handoff/work/``. The whole target took 36 s in handoff-5.

Two more targets check the views and are run before a release:

* ``make handoff-sdc-check`` times each level, mode and corner in plain
  OpenSTA from the hand-off folder alone and holds the worst setup and hold
  slack to the sign-off run's figures within 3 ps (``HANDOFF_CHECK_TOLERANCE_PS``).
* ``make handoff-liberty-compare`` compares each timing model with flat timing
  of its level at its corner (below).

On the views of handoff-5 both checks pass. On those of handoff-4 the SDC
check passed and the Liberty comparison failed, on inputs of the top.

Files
-----

The sizes are those of run handoff-5, built from the release build signoff-5
with the extraction of its sign-off runs, and those of handoff-4 beside them.
The netlists now hold the spare cells (180 in the tile, 328 in the top). The
top has 31,542 cells against 30,495 in release 1.0, and the tile 15,356
against 15,114 (signoff-5 and signoff-4). The tile's timing models are
written from sign-off's extraction and no longer copied from the tile flow.

==================================  ========  =========  ==================================================
file                                size      handoff-4  content
==================================  ========  =========  ==================================================
``cpr_tile.gds``                    17.9 MB   17.9 MB    routed tile, with the kit's cells
``cpr_tile.lef``                    0.56 MB   0.55 MB    tile abstract: 279 signal pins on the east edge
                                                         (M4), supply pins on M5, obstructions on M1 to M5
``cpr_tile_ss.lib``                 0.74 MB   0.73 MB    tile timing model, SS (0.63 V, 100 C)
``cpr_tile_tt.lib``                 0.77 MB   0.78 MB    tile timing model, TT (0.70 V, 25 C)
``cpr_tile_ff.lib``                 0.78 MB   0.78 MB    tile timing model, FF (0.77 V, 0 C)
``cpr_tile.v``                      2.5 MB    2.5 MB     routed tile netlist
``cpr_tile.spef``                   18.6 MB   18.5 MB    tile extraction, every corner
``cpr_tile_pins.txt``               18 kB     18 kB      tile pin order (generated by
                                                         ``scripts/tile_pin_order.py``)
``cpr_tile_func_{ss,tt,ff}.sdc``    2.5 kB    2.5 kB     tile constraints, functional mode, one file a
                                                         corner
``cpr_tile_shift_{ss,tt,ff}.sdc``   2.6 kB    2.6 kB     tile constraints, scan shift, one file a corner
``cpr_top.gds``                     73.9 MB   73.4 MB    routed top, with the tile's and the kit's cells
                                                         merged in
``cpr_top.lef``                     7.6 MB    7.4 MB     top abstract: 305 signal pins, VDD and VSS straps
                                                         on M9, obstructions on M1 to M9
``cpr_top_ss.lib``                  0.78 MB   0.80 MB    top timing model, SS
``cpr_top_tt.lib``                  0.79 MB   0.81 MB    top timing model, TT
``cpr_top_ff.lib``                  0.79 MB   0.80 MB    top timing model, FF
``cpr_top.v``                       6.5 MB    6.4 MB     routed top netlist, tiles as ``cpr_tile``
                                                         instances
``cpr_top.spef``                    59.7 MB   58.8 MB    extraction of the top's own nets, every corner
``cpr_top_func_{ss,tt,ff}.sdc``     6.1 kB    6.1 kB     top constraints, functional mode, one file a
                                                         corner
``cpr_top_shift_{ss,tt,ff}.sdc``    4.6 kB    4.7 kB     top constraints, scan shift, one file a corner
==================================  ========  =========  ==================================================

The pin order lists every tile signal pin with its edge, layer and the
position of its centre along the edge, in order from the south end. It is
given for the tile as drawn (R0). The east bank's tiles are placed mirrored
(MY), so their pins face west at the same heights. The pin order is that of
release 1.0. The top's pins are in the integration notes.

Constraints
-----------

The project's constraints count every port delay from the mean clock arrival
at the registers (specification, "Timing budgets"). They take that arrival
from the sign-off command's SDC procedures (``at_mean_arrival``), which name
the clock pin of the register nearest the mean as the delays' reference pin.
A timer without those procedures can't read them, so each hand-off SDC is a
copy for one corner with the arrival typed in. ``flow/handoff/clock_arrival.tcl``
measures it on the routed database with the extraction handed over, in one
layout session per level and corner, and ``scripts/handoff_sdc.py`` writes the
copy. The copy's first lines say so.

A timer takes a reference pin's late arrival for ``-max`` delays and its early
arrival for ``-min`` delays, and with the 5 % derates the two lie 25 ps apart
in the tile and 67 ps apart in the top at SS (handoff-5). Each copy therefore
carries both arrivals of the reference register. A single mean in their place
would make every ``-max`` output delay of the tile 12.6 ps tighter than
sign-off's at SS. The copies also set ``set_propagated_clock [all_clocks]``,
which the procedures did before.

The arrivals of handoff-5 (ps after the clock pin; from the layouts and
sign-off extraction of signoff-5, ``build/handoff/work/clock_arrival_*.tsv``),
with the means of handoff-4:

============  ======  =====  ======  ======  ==========  ==============================================
level, clock  corner  mean   late    early   mean, 1.0   reference register
============  ======  =====  ======  ======  ==========  ==============================================
tile ``clk``  SS      148.6  161.2   136.0   147.7       ``g_phase[1].u_dly.sym_line[441]``
tile ``clk``  TT      109.4  117.9   100.9   108.8       ``pair_count[3]``
tile ``clk``  FF      87.2   94.3    80.0    86.8        ``g_phase[0].u_wsum.distance_line[224]``
top ``clk``   SS      485.5  518.9   452.1   459.6       ``u_loop.ki[0]``
top ``clk``   TT      368.0  393.9   342.2   347.9       ``u_slip.err_13[10]``
top ``clk``   FF      301.1  321.4   280.9   285.1       ``u_out.m_axis_tdata[53]``
top ``pclk``  SS      119.7  130.8   108.5   131.4       ``u_cdc.status_slip_count[4]``
top ``pclk``  TT      89.6   97.6    81.6    97.9        ``u_apb.prdata[28]``
top ``pclk``  FF      73.1   79.4    66.9    79.5        ``u_apb.shadow_lock_pairs[10]``
============  ======  =====  ======  ======  ==========  ==============================================

The means equal sign-off's to 0.1 ps. Against handoff-4 the tile's means
moved by less than 1 ps. The top's ``clk`` means lie 25.9 ps later at SS and
16.0 ps later at FF, and its ``pclk`` means 11.7 and 6.4 ps earlier: the top
was placed, clocked and routed again, with ``pclk``'s root now beside its
pin. A chip that balanced its registers to 1.0's means must balance them
again. The arrivals are measured in the functional mode and typed into both
modes' copies. The tree is the same in scan shift, and sign-off gives the
same arrival in both modes.

Each copy reads in plain OpenSTA (``sta`` 3.1) with the hand-off netlist,
extraction and Liberty, with nothing reported while it is read. Timed so, the
worst setup and hold slack of every level, mode and corner lie within
0.83 ps of signoff-5's, and the check passes (run handoff-5, ``make
handoff-sdc-check``, limit 3 ps):

==========  =====  ======  ===============  ===============  ===============  ===============
level       mode   corner  setup, ps        sign-off         hold, ps         sign-off
==========  =====  ======  ===============  ===============  ===============  ===============
cpr_tile    func   SS      +34.34           +34.34           +25.09           +25.09
cpr_tile    func   TT      +77.30           +77.98           +15.13           +14.63
cpr_tile    func   FF      +96.04           +96.37           +7.07            +6.79
cpr_tile    shift  SS      +1,855.78        +1,856.37        +25.09           +25.09
cpr_tile    shift  TT      +1,889.30        +1,889.99        +15.13           +14.63
cpr_tile    shift  FF      +1,908.04        +1,908.37        +7.07            +6.79
cpr_top     func   SS      +14.86           +14.86           +19.14           +19.14
cpr_top     func   TT      +131.53          +132.36          +14.43           +14.43
cpr_top     func   FF      +188.83          +189.29          +9.86            +9.86
cpr_top     shift  SS      +524.14          +524.14          +19.14           +19.14
cpr_top     shift  TT      +651.57          +651.57          +14.43           +14.43
cpr_top     shift  FF      +710.79          +710.79          +9.86            +9.86
==========  =====  ======  ===============  ===============  ===============  ===============

The largest differences are -0.83 ps (the top's setup at TT, where plain
OpenSTA is the tighter) and +0.50 ps (the tile's hold at TT, where plain
OpenSTA reads more slack than sign-off). In handoff-4 they were +0.51 and
-0.46 ps.

Scan shift needs one change to the kit's Liberty. The kit's clock gates
(``ICGx*``) carry a condition on their falling clock arc,
``(ENA) + (!ENA * SE)``. With the test enable held at 1 in scan shift the timer
takes that condition as constant and passes no clock through the gate, so the
registers behind every gate go untimed; sign-off times them. The check reads
the sequential Liberty of scan shift from copies without that line, which it
writes at run time outside the repository. A chip timing the block's scan
shift in OpenSTA must do the same: with the kit's file as it is, the tile's
shift setup read 5.7 ps and the top's shift hold 6.9 ps better than sign-off,
on fewer paths (run handoff-1; not remeasured since).

Timing models
-------------

==========  ===============  ======================================
corner      conditions       use
==========  ===============  ======================================
SS          0.63 V, 100 C    setup
TT          0.70 V, 25 C     power
FF          0.77 V, 0 C      hold
==========  ===============  ======================================

Each model is written in a session that loads that corner alone. A session
with several corners loaded gives the fast model the slow corner's
clock-to-output, which would hide hold misses in the parent. The models come
from the functional constraints without ``set_driving_cell``, because the
model would otherwise count the port's driving cell into every arc. The
parent's own drivers then count once. The clock tree arcs
(``max_clock_tree_path`` and ``min_clock_tree_path`` of ``clk`` and ``pclk``)
give the latest and earliest clock arrival at the level's registers. In the
top's models these include the registers inside the tiles, each at the
arrival at its tile's clock pin plus the tile model's own clock tree arc at
the slew there. Clock gates are not counted.

Both levels' models are written from the sign-off extraction handed over.
In release 1.0 the tile's were the tile flow's own views, which come from the
flow's extraction. The top's flow and sign-off still read those views. On
the 1.1 tile they read up to 3.45 ps off flat timing with sign-off's
extraction (``cfg_cos[10]``, input setup at SS, on a trial build of 1.1), more
than the comparison allows, so the hand-off's tile models are now written
from the extraction handed over, as the top's always were.

The 5 % derates of the constraints reach only part of a model. The setup and
hold checks, the minimum pulse widths and the minimum period hold them. The
clock-to-output and clock tree arcs do not, and take the parent's own
``set_timing_derate -cell_delay`` when it times them.

``scripts/liberty_compare.py`` times each model and its level flat under the
same port constraints (port delays of 0, the project's driving cell on the
data inputs and its load on the outputs, a 20 ps transition at the clock
pins, the 5 % derates) and takes the model's figure minus the flat one, port
by port. The flat clock arrivals count the same registers as the model's
clock tree arcs: the top's own, and the tiles' through the tile model of the
same corner. A difference of more than 3 ps fails the check. Worst
differences of run handoff-5 (``make handoff-liberty-compare`` on the views
of signoff-5), in ps. A row is optimistic where the model gives more slack
than flat timing:

==============================  =======  =======  =======  =======  =======  =======
arcs                            tile SS  tile TT  tile FF  top SS   top TT   top FF
==============================  =======  =======  =======  =======  =======  =======
input setup slack               -0.07    -0.09    -0.07    +0.88    -0.48    -0.47
input hold slack                +0.05    +0.09    +0.06    -0.70    +0.50    +0.41
output, latest arrival          -0.84    -0.88    -0.74    +1.89    +1.34    +1.14
output, earliest arrival        -0.89    -0.97    -0.89    +0.85    +0.79    +0.55
clock tree, ``clk`` min         -0.03    -0.01    -0.03    +0.50    +0.19    +0.01
clock tree, ``clk`` max         +0.01    -0.01    -0.02    +0.02    +0.08    +0.01
clock tree, ``pclk`` min        -        -        -        +0.03    +0.05    -0.01
clock tree, ``pclk`` max        -        -        -        +0.05    -0.03    +0.01
==============================  =======  =======  =======  =======  =======  =======

The check passes on both levels at every corner: no row differs by more
than 3 ps. The largest difference is +1.89 ps, the latest arrival at
``scan_out[22]`` at SS, where the model is the more pessimistic. No row is
optimistic by more than 0.88 ps (the setup slack of ``scan_in[13]`` at SS,
and the latest arrival at the tile's ``res_sym[93]`` at TT).

Release 1.0 failed this comparison (run handoff-4). 368 rows differed by more
than 3 ps, all of them inputs of the top: every ``s_axis_*`` port and some
``scan_in`` ports, with the model's hold up to 18.8 ps optimistic at SS and
9.3 ps at FF. Their first cell stood at the spine, up to 155 um from the west
pins, and a model lumps the net ahead of that cell onto the parent's driver.
In release 1.1 every input but the two clock roots drives one buffer at its
pin (specification, "Floorplan", "Port buffers"). Each buffer's centre lies
within 1.84 um of its pin (``make port-reach`` in signoff-5), so the lumped
net is short, and these rows now agree within 0.14 ps (``s_axis_*``) and
0.88 ps (``scan_in``).

* APB inputs (``paddr``, ``pwdata``, ``penable``, ``psel``, ``pwrite``): the
  top's models are written with the inputs of one gate that carry one signal
  timed one at a time, as sign-off and plain OpenSTA time them
  (``tools/timing_model.tcl``). They agree with flat timing within 0.22 ps at
  every corner (worst ``pwrite``, hold at TT; 1.13 ps in handoff-4). In
  handoff-2 and handoff-3, written with joint switching, the model's APB setup
  was up to 17.4 ps and its hold up to 16.1 ps tighter than flat: an
  ``AO332x1_ASAP7_75t_L`` of the APB decode with ``A1`` and ``C1`` on one net
  takes 31.5 ps from ``C1`` to ``Y`` alone and 4.1 ps with both switching at
  SS.
* The top's outputs agree within 1.89 ps, and its clock tree arcs within
  0.50 ps. The latest ``clk`` register of the top is one of its own at every
  corner: 514.2 ps at SS, 389.7 ps at TT and 324.1 ps at FF, against 506.2,
  389.6 and 323.9 ps for the latest tile register (in ``u_tile[8]`` at SS and
  ``u_tile[5]`` at TT and FF). In handoff-4 it was a register of ``u_tile[5]``
  at every corner. Either way the model's latest arrival is the block's real
  latest. Up to run handoff-2 the comparison counted the top's own
  registers alone, and read the ``clk`` max arc up to 34.6 ps off at FF for
  that reason (handoff-2; the cause is shown in run handoff-3).
* ``rst_n`` and ``presetn`` carry a setup check in the model, with the
  internal clock latency credited, and no hold check. The constraints' bound
  on them (one ``clk`` period from the port, clock latency ignored, no hold)
  is left out of the model: timed flat under it their slack is 588.3 ps and
  788.8 ps at SS (handoff-5; 611.9 and 827.4 ps in handoff-4).

The tile's models agree within 0.97 ps at every corner (worst -0.97 ps, the
earliest arrival at ``res_sym[93]`` at TT, where the model is the more
pessimistic). In handoff-4, with the tile flow's views, the worst was
+2.95 ps (the latest arrival at ``res_wsum[38]`` at SS).

Spare cells
-----------

Release 1.1 adds spare cells to both levels for later metal-only changes
(specification, "Spare cells"). They stand in clusters of one mix, each
cluster with its own tie cell, and every name starts with ``spare_``:

==========================  =================  ======================================
cell                        in each cluster    names
==========================  =================  ======================================
``INVx2_ASAP7_75t_L``       2                  ``spare_C_invx2_0``, ``_1``
``BUFx2_ASAP7_75t_L``       1                  ``spare_C_bufx2_0``
``BUFx4_ASAP7_75t_L``       1                  ``spare_C_bufx4_0``
``NAND2x1_ASAP7_75t_L``     1                  ``spare_C_nand2x1_0``
``NOR2x1_ASAP7_75t_L``      2                  ``spare_C_nor2x1_0``, ``_1``
``AND2x2_ASAP7_75t_L``      1                  ``spare_C_and2x2_0``
``OR2x2_ASAP7_75t_L``       1                  ``spare_C_or2x2_0``
``XOR2x1_ASAP7_75t_L``      1                  ``spare_C_xor2x1_0``
``XNOR2x1_ASAP7_75t_L``     1                  ``spare_C_xnor2x1_0``
``AO21x1_ASAP7_75t_L``      1                  ``spare_C_ao21x1_0``
``AO22x1_ASAP7_75t_L``      1                  ``spare_C_ao22x1_0``
``DFFHQNx1_ASAP7_75t_L``    1 (0 in the top's  ``spare_C_dffhqnx1_0``
                            margin clusters)
``TIELOx1_ASAP7_75t_L``     1                  ``spare_C_tie``, output net ``spare_C_tie_lo``
==========================  =================  ======================================

``C`` is the cluster's number. A cluster holds 15 cells and 1.633 um2, or
14 cells and 1.341 um2 without the flop.

==========  ========  =====  =======  =============================================
level       clusters  cells  um2      where
==========  ========  =====  =======  =============================================
cpr_tile    12        180    19.6     a 4 by 3 grid over the core, added after the
                                      placement stage
cpr_top     22        328    35.3     20 over the spine's rows, two columns of ten
                                      from south to north; 2 without a flop in the
                                      west port margin beside the ``s_axis`` pins
==========  ========  =====  =======  =============================================

Every input of a spare cell is tied low to its cluster's tie net, the flop's
D and clock pin too, and every output is open. The gates, the tie cells and
the tie nets are dont_touch, so no repair sized, moved into use or removed
them. The flops were left free, since the tree builder stops on a dont_touch
flop. They are on no clock tree and no scan chain. In the hand-off netlists
the spare cells appear with their inputs on the tie net and their outputs
unconnected.

A metal-only change uses a spare gate by moving its inputs from the tie net
to the nets that the change needs and joining its output to the new load.
The inputs that it leaves unused stay on the tie net. A spare flop is used
the same way, and its clock pin moves from the tie net to the nearest leaf
net of the clock branch that its function needs: a clock gate's output, or
a leaf buffer of the ungated branch. One more flop pin on a leaf moves that
leaf's arrival by well under a picosecond. The kit's ``DFFHQNx1`` has no scan
input, so a spare flop taken into use is not scanned, and its output is
inverted (``QN``). A change that takes spare cells must be timed and signed
off again from its own netlist and extraction.

Where the cells stand, from the routed DEF of each level in signoff-5. The
centre is the mean of the cells' origins and the spread is the extent of the
origins, in um. The tile's figures are in the tile's frame as drawn (R0), and
the top's in the block's frame.

cpr_tile: 180 spare cells in 12 clusters (generated by scripts/spare_list.py from build/tile/final.def)

========  =====  ===========  ===========  ====
cluster   cells  centre (um)  spread (um)  flop
========  =====  ===========  ===========  ====
spare_0   15     8.9, 11.6    2.0 x 1.3    flop
spare_1   15     24.7, 11.7   1.6 x 1.6    flop
spare_2   15     40.6, 11.5   1.4 x 1.3    flop
spare_3   15     56.4, 11.7   1.4 x 1.3    flop
spare_4   15     9.0, 32.8    2.2 x 1.6    flop
spare_5   15     24.4, 32.9   1.9 x 1.3    flop
spare_6   15     40.6, 32.7   1.2 x 1.3    flop
spare_7   15     56.5, 32.8   1.3 x 1.3    flop
spare_8   15     8.8, 54.0    1.2 x 2.2    flop
spare_9   15     24.8, 53.9   1.1 x 1.6    flop
spare_10  15     40.6, 54.1   1.5 x 1.6    flop
spare_11  15     56.5, 54.0   0.9 x 1.4    flop
========  =====  ===========  ===========  ====

cpr_top: 328 spare cells in 22 clusters (generated by scripts/spare_list.py from build/top/final.def)

========  =====  ============  ===========  =======
cluster   cells  centre (um)   spread (um)  flop
========  =====  ============  ===========  =======
spare_0   15     172.6, 16.1   1.1 x 0.8    flop
spare_1   15     173.1, 48.1   1.0 x 1.1    flop
spare_2   15     172.5, 79.7   2.6 x 1.6    flop
spare_3   15     176.4, 85.7   4.2 x 2.7    flop
spare_4   15     165.1, 158.2  9.6 x 3.5    flop
spare_5   15     167.6, 160.0  8.3 x 3.8    flop
spare_6   15     177.1, 232.8  4.1 x 4.0    flop
spare_7   15     172.8, 239.8  1.4 x 1.1    flop
spare_8   15     174.4, 271.2  1.4 x 1.3    flop
spare_9   15     160.5, 312.1  2.1 x 1.4    flop
spare_10  15     198.5, 16.0   1.2 x 0.8    flop
spare_11  15     197.9, 48.1   1.1 x 1.1    flop
spare_12  15     198.6, 79.8   1.3 x 1.1    flop
spare_13  15     194.5, 86.4   2.2 x 1.1    flop
spare_14  15     207.7, 158.2  9.3 x 3.8    flop
spare_15  15     204.9, 161.2  7.0 x 1.9    flop
spare_16  15     193.9, 232.1  4.6 x 1.1    flop
spare_17  15     198.3, 239.7  1.7 x 0.8    flop
spare_18  15     197.1, 271.3  1.9 x 1.3    flop
spare_19  15     210.4, 312.0  2.8 x 1.4    flop
spare_20  14     5.4, 153.3    1.3 x 1.1    no flop
spare_21  14     5.2, 165.2    1.4 x 0.8    no flop
========  =====  ============  ===========  =======

What the views leave out
------------------------

* The views come from the release build signoff-5. The tile passed
  sign-off there (SIGNOFF PASS), and every project check passed. The top's
  sign-off passed 30 checks and failed its record check alone, whose
  recorded figures predated release 1.1 (setup +36.2 ps and 4,183.1 um2 of
  cells recorded, +14.9 ps and 4,279.3 um2 measured). The record was renewed
  on these layouts, and ``signoff run --release`` on both levels passed on them (run release-2:
  SIGNOFF PASS, 29 checks on the tile and 31 on the top, the lock and the
  record compared).
* The timing models cover the functional mode only. ``scan_en`` and
  ``test_mode`` are held at 0 there, so they carry no arc. Scan shift is
  timed from the netlist, the extraction and the shift constraints.
* Constraints whose exceptions end on internal registers (the crossing
  bounds between ``clk`` and ``pclk``) are left out of the models. They bound
  paths inside the block, and leaving them out can only make a model tighter.
  Every APB input's check in the models is against ``pclk``, so no port path
  ends on those registers.
* The models hold no leakage or internal power. Power analysis needs the
  netlist and the extraction.
* The models hold no arc of the spare cells, which are unused. A change that
  uses them needs new views.
* The LEF abstracts carry no antenna data and no ``SYMMETRY``. A parent router
  can't check the antenna rule on the nets into the block pins from them.
* The top's extraction covers the top's own nets. Flat timing reads the
  tile's extraction once for each instance, under its path (``u_tile[i]``).
* The extraction is sign-off's. The flow's own (``final.spef``,
  ``final_func.spef``) takes the cut resistance from the kit's technology LEF,
  which gives none: with it the top's mean clock arrival at SS was 11.2 ps
  earlier, the tile's setup at SS read 5.8 ps worse and the top's hold at FF
  3.2 ps better than sign-off (run handoff-1). These differences were not
  remeasured on the 1.1 layouts.
* The top's timing models time the tiles through the tile flow's views, which
  the top's flow and sign-off read, not through the hand-off's tile models.
  The comparison above holds them to flat timing with the hand-off's tile
  models.
* The netlists contain the physical-only cells (taps, decaps and fillers),
  which LVS needs and timing ignores, and the spare cells.
* The hand-off SDC copies hold the arrivals of one layout and extraction.
  They are written again with every build and are not edited by hand.
* No DEF of either level is handed over. The routed databases stay in the
  build folders.
