Integration notes
=================

``cpr_top`` is a hard block of 371.52 x 319.68 um in ASAP7. The chip carries
two copies of it, one per receive path, from one hardening. This page gives
what the chip must provide around a copy: supplies, clocks, resets, test
access, pins and placement. The views themselves are described in "Hand-off
views", and the ports' behaviour in "Interface".

Every figure below names its run: signoff-4, the release build (``make
signoff`` from a clean clone with an empty ``build/``: SIGNOFF PASS at both
levels and every project check passing), or handoff-4, the hand-off views of
that build and their two checks ("Hand-off views"). The layouts of signoff-4
are those of signoff-3, and every figure of the two runs is the same.

Supplies
--------

The block has one supply pair, VDD and VSS, at the corner voltages of the
timing models (0.63 V SS, 0.70 V TT, 0.77 V FF), and no supply ring. Its grid
is a mesh on M8 and M9 over the whole die. The M9 straps are 1.6 um wide,
each rail's 5.4 um apart and VSS 2.7 um from VDD. The block is fed from
above, by two bump arrays on M9, one per rail, and the chip joins its supply
there alone. Sign-off assumed these bumps:

=========  ======================================  ====================================
rail       bump centres (um, block frame, R0)      bumps
=========  ======================================  ====================================
VDD        x = 23.26 + 50 i, y = 22.34 + 50 j      42 (i = 0 to 6, j = 0 to 5)
VSS        x = 48.26 + 50 i, y = 47.34 + 50 j      42 (i = 0 to 6, j = 0 to 5)
=========  ======================================  ====================================

Each rail's bumps are 50 um apart in both directions, and the VSS array is
offset by 25 um in x and y, so together they form one checkerboard centred on
the die. A bump is taken as a square pad of 16 um that feeds the three straps
of its rail under it, 126 feed points a rail
(``scripts/top_ir_sources.py``, which writes the sign-off configuration's
power sources from the final DEF). A chip with other bump positions must
check the drop again.

The requirements give the block a static drop of at most 3 % per rail. The
specification counts it from the feed points, the bumps above, to any cell,
and shares it out as 2 % in the top grid and 1 % inside each tile. The
chip's own drop, from its supply to these bumps, is not part of the 3 %:
it is the chip's to budget, and the bumps must stand at the corner voltage.

=========================================  ==========  ==========  ======
static drop                                VDD         VSS         limit
=========================================  ==========  ==========  ======
top grid, worst tile pin (signoff-4)       1.66 %      1.88 %      2 %
tile's own (signoff-4)                     0.996 %     0.870 %     1 %
sum at the worst tile pin (signoff-4)      2.66 %      2.75 %      3 %
=========================================  ==========  ==========  ======

The block draws 220.27 mW at TT (signoff-4), about 315 mA a rail at 0.70 V.
The sixteen tiles take 203.35 mW of it, 12.71 mW each. signoff-1 read
219.95 mW on its earlier layout.

Both shares and the sum are met. The worst pins are at ``u_tile[3]`` for VDD
and ``u_tile[13]`` for VSS (signoff-4). They lie next to a bump of their
rail's outermost column, in the middle of a tile's M5 pins, where the
solver draws the tile's current; the top's M8 straps, 0.6 um every 2.7 um per
rail, put an M5 to M8 stack on each tile pin every 2.7 um (specification,
"Power").

Clock
-----

``clk`` enters at the south-west corner, on M5 at x = 5.004 um on the south
edge. A buffered trunk runs along the south margin and up the spine, then a
balanced tree reaches the spine's registers and the sixteen tile clock pins.
The chip's tree delivers ``clk`` to this pin, and its own registers that talk
to ``s_axis`` and ``m_axis`` are balanced against the block's mean clock
arrival at its registers, from which the port budgets count:

=====================================  ==========  ==========  =========
``clk`` after the pin (signoff-4)      SS          FF          limit
=====================================  ==========  ==========  =========
mean arrival at the top's registers    459.5 ps    285.1 ps
latest arrival, whole block            525.5 ps    340.4 ps    590 ps
earliest arrival, whole block          462.6 ps    278.7 ps
skew across the hierarchy              62.9 ps     61.7 ps     100 ps
=====================================  ==========  ==========  =========

The mean is the sign-off figure. The latest and earliest are late arrivals,
with the derates, over all 52,356 registers of the block, tiles included
(signoff-4, ``build/top/clock_report.txt``; the same report is kept as
``runs/signoff_3_clock_report.txt``). The latest register is a top register
at SS (``u_bcast.tile_cfg_cos[4]``) and a tile register at FF (in
``u_tile[5]``). These figures changed since signoff-1 (mean 487.2 and
295.1 ps, latest 535.6 and 345.4 ps, skew 57.7 and 55.7 ps): the top's own
registers now lie 62.9 ps apart at SS, against 37.9 ps, and the mean from
which the port budgets count is 27.7 ps earlier at SS and 10.0 ps earlier at
FF. A chip that balanced its registers to signoff-1's mean must balance them
again. The top's timing model counts the tiles' registers in its clock
tree arcs. Timed with the 5 % derates and a 20 ps transition at the pin, its
``clk`` arcs give 425.6 to 514.8 ps at SS and 259.4 to 343.5 ps at FF, the
latest in ``u_tile[5]`` at both corners, and agree with flat timing within
0.15 ps (handoff-4).

With the chip's registers balanced so, the block's port budgets hold as the
specification writes them: ``s_axis`` arrives within 376 ps of the clock
edge, and ``m_axis`` is needed 470 ps before the next one. Timed from the
hand-off netlist, extraction and SDC in handoff-4, the worst paths from the
block's inputs have 79.4 ps of setup at SS and 13.9 ps of hold at FF, and
those to its outputs 148.1 ps of setup at SS and 54.4 ps of hold at FF. The
block's worst hold path at FF (+10.0 ps) is internal. The timing model reads
up to 9.3 ps too much hold on ``s_axis`` at FF, and 18.8 ps at SS, with the
project's driver, and fails the project's comparison on these ports
("Hand-off views", "Timing models"). A chip should time these ports from
the netlist, the extraction and the hand-off SDC.

APB clock and its crossing
--------------------------

``pclk`` (10 ns) enters on the north edge at x = 156.204 um, and its mean
arrival at the APB registers is 131.4 ps at SS and 79.5 ps at FF
(signoff-4; signoff-1 read 128.4 and 75.8 ps). It is
asynchronous to ``clk``. The block crosses between the two itself: four-phase
request and acknowledge levels through two-flop synchronisers, and held data
(the configuration shadows and the status snapshot) loaded behind a
synchronised request. Its constraints bound every crossing path to one
``clk`` period, and the sign-off's crossing check passes on signoff-4. The
chip needs no phase relation between the two clocks and times no path between
them. ``pclk`` runs at 100 MHz as specified, and the APB ports have 5.0 ns each
way on it.

Resets
------

``rst_n`` (core, south edge at x = 5.964 um) and ``presetn`` (APB, north
edge) are asserted asynchronously and released through two-flop
synchronisers in their own domain, each followed by one plain flop
(specification, "Resets"). Every other register resets synchronously from
that flop, so both clocks must run while their reset is asserted.

* At power-on both resets are asserted together for at least four ``pclk``
  cycles. Every flop is then defined when they release.
* Later, either reset may be asserted alone. ``presetn`` alone does not touch
  the core or the symbol stream, and neither reset alone makes or loses an
  event (an apply or a slip-count clear).
* After ``rst_n`` releases, the core loads its default offsets into every
  tile. Input pairs are taken from cycle ``Q + N_PH + 8`` on, 40 cycles after
  ``Q`` with 16 tiles, where ``Q`` is the third rising edge of ``clk`` after
  ``rst_n`` rises. STATUS.ready says when.

In functional mode the constraints bound both reset inputs to one ``clk``
period from the pin to their synchronisers, with the clock latency ignored
and no hold check. Inside the block, with the project's driving cell, the
path to the synchronisers and their recovery time take 329 ps of that for
``rst_n`` and 114 ps for ``presetn`` at SS (handoff-4; 308 and 98 ps on the
earlier layouts of handoff-1), so the chip's reset drivers have the rest:
612 ps and 827 ps. In scan shift ``test_mode`` bypasses the synchronisers, and both resets
are plain inputs timed on their clocks.

Test
----

The block has full scan with muxed-D flops and 52 chains
(specification, "Test"; "Scan test and netlist equivalence", "Scan ports and
chains"). ``scan_in[3t+c]``
and ``scan_out[3t+c]`` are chain ``c`` of ``u_tile[t]``, and the last four
ports are the top's own chains:

===========================  =========  ====================  ==============
ports                        clock      flops                 output
===========================  =========  ====================  ==============
``scan_*[0]`` to ``[47]``    ``clk``    1,022 each            not inverted
``scan_*[48]`` to ``[50]``   ``clk``    1,097, 1,097, 1,095   inverted
``scan_*[51]``               ``pclk``   541                   inverted
===========================  =========  ====================  ==============

``scan_en`` and ``test_mode`` are static. Both are 0 in functional mode. In
scan shift both are 1, and ``clk`` and ``pclk`` run at 100 MHz with 5.0 ns
each way on every port, against the clock of its chain. The tile chains'
``scan_in`` ports reach the tiles through port buffers with no register.
Sign-off gives the top shift setup +500.2 ps at SS and hold +10.0 ps at FF,
and flat timing of the whole block shift setup +497.0 ps at SS (signoff-4).
The chain counts above are those of signoff-4, whose chain flush passes on
all 52 chains in 1,193 shift cycles. Every flop but the 22 synchroniser flops
is on a chain. In signoff-1 chains 48 to 50 held 1,096 flops each and one
flop of ``u_nco`` was on no chain; the scan swap has taken SLVT flops too
since then. The constraints hold two modes, functional and scan shift; no
other test mode is constrained.

Pins
----

All signal pins are 0.024 um wide and 0.4 um deep from the outline, on the
routing tracks of their layer (offset 0.012 um, pitch 0.048 um from the
block's origin). They are placed by ``scripts/pins_top.py`` from the port list
(``build/top/ports.txt``). The table is read from the routed DEF of
signoff-4:

=======  =====  =====  ===========================  =================================================
edge     layer  pins   span (um along the edge)     ports
=======  =====  =====  ===========================  =================================================
west     M4     57     y 153.804 to 164.556         ``s_axis_tdata[0]`` lowest, ``s_axis_tvalid``
                                                    highest, 0.192 um apart
east     M4     57     y 153.804 to 164.556         ``m_axis_*``, in the same order
north    M5     83     x 156.204 to 215.244         APB: ``pclk``, ``presetn``, then the bus, with
                                                    ``pslverr`` last
south    M5     108    x 5.004 to 215.964           ``clk`` (5.004), ``rst_n`` (5.964), then
                                                    ``scan_en``, ``test_mode`` and the scan ports
                                                    from x 155.484
=======  =====  =====  ===========================  =================================================

The symbol pins sit on the middle channel between the tile rows, and APB and
the test ports above and below the spine.

Keep-outs and routing over the block
------------------------------------

The block routes its signals on M1 to M7 and its supply mesh on M8 and M9 over
the whole die. The abstract obstructs M9 over the whole die and M1 to M8
wherever the block has shapes. The chip routes nothing over the block: its
wires reach the pins from outside, on M4 at the west and east edges and on M5
at the north and south edges. The block's sign-off checked no outside wires
over it, for spacing or for coupling. Some of the block's M1 and M9 shapes end
0.009 um past the outline (rail and strap ends), so a neighbour keeps its
layer's spacing from them. The abstracts carry no antenna data.

Placing the two copies
----------------------

Symbols enter on the west edge and leave on the east, so each copy is placed
R0 or MX (mirrored about the horizontal axis). MY and R180 would turn the
stream east to west. R0 puts the clock at the south-west corner, MX at the
north-west corner. One arrangement places the MX copy south of the R0 copy:
both clock pins then face each other at the west end of the channel between
them, where the clock generator can sit, and both APB edges face outward.

A mirrored copy is the same GDS, netlist, extraction and timing. Only its
surroundings change:

* Edges: APB is on the south edge, and ``clk``, ``rst_n`` and the test ports
  on the north edge, ``clk`` 5.004 um from the north-west corner.
* Pin order: on the west and east edges the order runs from the north
  (``s_axis_tdata[0]`` highest).
* Tracks: the west and east pins lie at 0.012 um + 0.048 k from the block's
  south edge, and its height is 6,660 track pitches, so mirrored they lie at
  0.036 um + 0.048 k, half a pitch off. With the chip's tracks as the platform
  makes them (offset 0.012 um, pitch 0.048 um), an MX copy's origin goes
  0.024 um off the 0.048 um grid in y, while an R0 copy's lies on it. The
  north and south pins keep their x.
* Bumps: mirrored, the VDD rows lie 22.34 + 50 j um from the north edge. On
  one chip-wide checkerboard of 50 um per rail, both copies meet their bumps
  when the MX copy's origin lies 25 um (mod 50 um) from the R0 copy's in y,
  and 0 in x. With the track condition that is 75 um (mod 150 um), so stacked
  copies leave a channel of at least 55.32 um between them.

The abstracts state no ``SYMMETRY``. The tiles inside the block are already
placed mirrored (MY) in the east bank.

What was not done
-----------------

* No chip floorplan was made: the two-copy placement, its tracks and bump
  conditions are worked out from the block's DEF, not checked in a layout.
* DRC and LVS of a mirrored copy, and the static drop with any bumps other
  than those above, were not run.
* The block signs off at both levels in signoff-4, and ``signoff run
  --release`` passes on both levels on its layouts (release-1).
* Sign-off's DRC deck read 244 of the top's 1,216 windows in signoff-4; the
  other windows were not checked by it.
* The top's timing models fail the project's Liberty comparison on the
  ``s_axis_*`` inputs and some ``scan_in`` inputs, and are optimistic on their
  hold (handoff-4, "Hand-off views").
