Integration notes
=================

``cpr_top`` is a hard block of 371.52 x 319.68 um in ASAP7. The chip carries
two copies of it, one per receive path, from one hardening. This page gives
what the chip must provide around a copy: supplies, clocks, resets, test
access, pins and placement. The views themselves are described in "Hand-off
views", and the ports' behaviour in "Interface".

This page describes release 1.3, a metal-only change of release 1.2, which
was one of release 1.1. The top keeps 1.1's cells in 1.1's places and its
supply grid (M8, M9, V7, V8); four spare cells are in use and sixteen nets are
routed again on M1 to M7. The tile is 1.1's byte for byte, and the ports,
pins, outline and the tile's pin order are unchanged. For the chip, the top's
GDS, netlist, SPEF and timing models change ("Hand-off views"), and so do
three behaviours that software sees:

* A core reset may have any width. One shorter than about a ``pclk`` cycle
  can pass unseen by STATUS bit 2 ("Resets", below).
* While STATUS.lock is clear the integrator is held at ``FREQ_INIT``. After a
  core reset or a loss of lock the loop pulls in the phase alone and takes up
  the frequency offset once locked. From ``FREQ_INIT`` 0 it reaches offsets
  of about 2.5e-5 cycles per symbol with 16 tiles, so a larger offset needs
  ``FREQ_INIT`` near it for as long as the loop runs ("Interface", "Frequency
  acquisition").
* ``SLIP_COUNT`` can count during a pull-in. Software clears it once
  STATUS.lock is set.

Release 1.2 made a release of ``CTRL.int_clear`` count no slip: the slip
detector counts again once it has re-armed, about
``2**A * ln(|fw| / (pi/8))`` pairs later (5,679 pairs, 5.3 us, at pi/2 per
pair with ``A = 12``; specification, "Slip detector").

Release 1.1 was a base-layer revision of release 1.0. The RTL, the ports, the
pins, the outline and the tile's pin order were those of 1.0. Every input but
the two clock roots drives one buffer at its pin, the top's ``pclk`` tree
starts beside its pin, and both levels carry spare cells.

Every figure below names its run: signoff-5, the release build of 1.1
(``make signoff`` from a clean clone of commit 8314e22 with an empty
``build/``), handoff-5, the hand-off views of that build and their two checks
("Hand-off views"), or release-2, ``signoff run --release`` on its layouts.
The release builds of 1.2, signoff-9 (a clean clone of commit a5ccde6), and
of 1.3, signoff-10 (a clean clone of commit d8e7f57), measured every one of
them again, supply drop, power, clock arrivals, port budgets and pins, and
found each equal to signoff-5's, but that signoff-10's clock report gives one
tile's earliest arrival 0.1 ps later. Where a figure moved
from release 1.0, the figure of 1.0 (signoff-4 or handoff-4) stands beside
it. In signoff-5 the tile signed off and every project check passed. The
top's sign-off passed 30 checks and failed its record check alone, whose
recorded figures predated 1.1; the record was renewed on these layouts
before release-2 ("What was not done"). In signoff-9 and release-6, and in signoff-10, both
levels signed off; in the earlier builds of 1.2 (signoff-6 and signoff-7)
neither level reached SIGNOFF PASS ("What was not done").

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

=========================================  ==========  ==========  ======  ====================
static drop                                VDD         VSS         limit   1.0 (signoff-4)
=========================================  ==========  ==========  ======  ====================
top grid, worst tile pin (signoff-5)       1.66 %      1.89 %      2 %     1.66 %, 1.88 %
tile's own (signoff-5)                     0.950 %     0.895 %     1 %     0.996 %, 0.870 %
sum at the worst tile pin (signoff-5)      2.61 %      2.78 %      3 %     2.66 %, 2.75 %
=========================================  ==========  ==========  ======  ====================

The block draws 221.00 mW at TT (signoff-5; 220.27 mW in signoff-4), about
316 mA a rail at 0.70 V. The sixteen tiles take 203.84 mW of it, 12.74 mW
each.

Both shares and the sum are met. The worst pins are at ``u_tile[3]`` for VDD
and ``u_tile[13]`` for VSS (signoff-5), as in 1.0. They lie next to a bump of
their rail's outermost column, in the middle of a tile's M5 pins, where the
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

=====================================  ==========  ==========  =========  ======================
``clk`` after the pin (signoff-5)      SS          FF          limit      1.0 (signoff-4), SS, FF
=====================================  ==========  ==========  =========  ======================
mean arrival at the top's registers    485.5 ps    301.1 ps               459.5, 285.1 ps
latest arrival, whole block            538.2 ps    332.6 ps    590 ps     525.5, 340.4 ps
earliest arrival, whole block          475.8 ps    299.7 ps               462.6, 278.7 ps
skew across the hierarchy              62.4 ps     32.9 ps     100 ps     62.9, 61.7 ps
=====================================  ==========  ==========  =========  ======================

The mean is the sign-off figure. The latest and earliest are late arrivals,
with the derates, over all 52,356 registers of the block, tiles included
(signoff-5, ``build/top/clock_report.txt``, kept as
``runs/signoff_5_clock_report.txt``). The spare flops are not among them,
because their clock pins are tied low. The latest register is a top register
at both corners (``u_reduce.offset_table[243]`` at SS, ``u_loop.integral[15]``
at FF), and the earliest a tile register (in ``u_tile[13]`` at SS and
``u_tile[12]`` at FF). The mean from which the port budgets count is 26.0 ps
later at SS and 16.0 ps later at FF than in 1.0, so a chip that balanced its
registers to 1.0's mean must balance them again. The top's timing model
counts the tiles' registers in its clock tree arcs. Timed with the 5 %
derates and a 20 ps transition at the pin, its ``clk`` arcs give 440.9 to
514.3 ps at SS and 279.7 to 324.1 ps at FF, the latest at a top register at
both corners, and agree with flat timing within 0.50 ps (handoff-5).

With the chip's registers balanced so, the block's port budgets hold as the
specification writes them: ``s_axis`` arrives within 376 ps of the clock
edge, and ``m_axis`` is needed 470 ps before the next one. Timed from the
hand-off netlist, extraction and SDC in handoff-5, the worst paths from the
block's inputs have 28.7 ps of setup at SS and 9.9 ps of hold at FF (79.4 and
13.9 ps in handoff-4), and those to its outputs 140.0 ps of setup at SS and
52.6 ps of hold at FF (148.1 and 54.4 ps). The block's worst hold path at FF
(+9.86 ps) is internal. The timing model now agrees with flat timing within
0.88 ps on every input and 1.89 ps on every output, and passes the project's
comparison ("Hand-off views", "Timing models"). In release 1.0 it read up to
18.8 ps too much hold on ``s_axis`` and failed there. A chip can time these
ports from the model, or from the netlist, the extraction and the hand-off
SDC.

APB clock and its crossing
--------------------------

``pclk`` (10 ns) enters on the north edge at x = 156.204 um. The root of its
tree stands 1.03 um from the pin (``make port-reach`` in signoff-5), and its
mean arrival at the APB registers is 119.6 ps at SS and 73.1 ps at FF
(signoff-5; 131.4 and 79.5 ps in signoff-4). It is asynchronous to ``clk``.
The block crosses between the two itself: four-phase request and acknowledge
levels through two-flop synchronisers, and held data (the configuration
shadows and the status snapshot) loaded behind a synchronised request. Its
constraints bound every crossing path to one ``clk`` period, and the
sign-off's crossing check passes on signoff-5. The chip needs no phase
relation between the two clocks and times no path between them. ``pclk`` runs
at 100 MHz as specified, and the APB ports have 5.0 ns each way on it.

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
* A core reset alone may have any width, down to a pulse between two rising
  edges of ``clk``: the synchronised reset then lasts two cycles (``n + 2``
  for a pulse that holds ``n`` edges) and clears the core cleanly.
* STATUS bit 2 and the PSLVERR of APPLY, STATUS and SLIP_COUNT come from the
  core reset sampled by two ``pclk`` flops, which can miss a core reset with
  ``rst_n`` low for less than nine ``clk`` periods (8,469 ps). Such a reset is
  not refused, and STATUS and SLIP_COUNT can show ready, lock and the count
  from before it for up to 89 ns (nine ``pclk`` cycles) after ``rst_n``
  falls (specification, "Resets"). Software cannot rely on STATUS to see
  every core reset.

Software that drives ``rst_n`` over this bus writes no shadow register while
it holds the core in reset with an APPLY pending, since that write waits for
the release.

In functional mode the constraints bound both reset inputs to one ``clk``
period from the pin to their synchronisers, with the clock latency ignored
and no hold check. Inside the block, with the project's driving cell, the
path to the synchronisers and their recovery time take 353 ps of that for
``rst_n`` and 152 ps for ``presetn`` at SS (handoff-5), so the chip's reset
drivers have the rest: 588 ps and 789 ps. In handoff-4 the block took 329
and 114 ps and left 612 and 827 ps. In scan shift ``test_mode`` bypasses the
synchronisers, and both resets are plain inputs timed on their clocks.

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

The chains are those of release 1.0, in 1.0's order: the tile's flow is
1.0's own through placement, and the top's chains are stitched in the order
traced from 1.0's routed top (specification, "Test"). Test patterns made for
1.0 therefore still apply. The project's comparison with 1.0 (``make
frozen-compare`` in signoff-5) found the ports, every register and the order
of every chain as in 1.0, the spare flops aside. Every flop but the 22
synchroniser flops and the spare flops (12 in each tile, 20 in the top) is on
a chain. The chain flush passes on all 52 chains in 1,193 shift cycles
(signoff-5).

``scan_en`` and ``test_mode`` are static. Both are 0 in functional mode. In
scan shift both are 1, and ``clk`` and ``pclk`` run at 100 MHz with 5.0 ns
each way on every port, against the clock of its chain. The tile chains'
``scan_in`` ports reach the tiles through the buffer at their pin and a
repeater held beside each tile's ``scan_in`` pin (``BUFx12f_ASAP7_75t_L``),
with no register. Sign-off gives the top shift setup +524.1 ps at SS and hold
+9.9 ps at FF, and flat timing of the whole block shift setup +514.8 ps at SS
(signoff-5; +500.2, +10.0 and +497.0 ps in signoff-4). The constraints hold
two modes, functional and scan shift; no other test mode is constrained.

Pins
----

All signal pins are 0.024 um wide and 0.4 um deep from the outline, on the
routing tracks of their layer (offset 0.012 um, pitch 0.048 um from the
block's origin). They are placed by ``scripts/pins_top.py`` from the port list
(``build/top/ports.txt``) and are those of release 1.0. The table is read from
the routed DEF of signoff-5:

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

Every input but the two clock roots drives one buffer that stands at its pin,
fixed and dont_touch, with the net between them dont_touch too (specification,
"Floorplan", "Port buffers"). The constraints assume a ``BUFx4_ASAP7_75t_L``
driving each data input from outside, and the chip's driver of an input must
be as strong or be timed again. Each buffer's centre lies within 1.84 um of
its pin, with a fanout of one at the pin (``make port-reach`` in signoff-5,
limit 20 um). Their sizes vary: in signoff-5, 110 are ``BUFx2``, 12 ``BUFx3``,
34 ``BUFx4``, 3 ``BUFx6f`` and one ``BUFx10`` (all ``_ASAP7_75t_L``). The
``s_axis_*`` buffers stand on 73 rows in the west margin beside the middle
channel (x 0 to 8.4 um, y 149.2 to 169.2 um in the block's frame), and the
APB, test and reset inputs' buffers in the spine's and the trunk's rows at the
north and south edges. The outputs keep their drivers in the spine, as in 1.0,
up to 159.7 um from their pins (``m_axis_tvalid``; limit 175 um). Each clock
root's first stage stands beside its pin: 5.08 um away for ``clk`` and 1.03 um
for ``pclk`` (limit 20 um).

Keep-outs and routing over the block
------------------------------------

The block routes its signals on M1 to M7 and its supply mesh on M8 and M9 over
the whole die. The abstract obstructs M9 over the whole die and M1 to M8
wherever the block has shapes. The chip routes nothing over the block: its
wires reach the pins from outside, on M4 at the west and east edges and on M5
at the north and south edges. The block's 10 um die margin is no longer empty
at the west edge: the rows of the ``s_axis`` buffers fill x 0 to 8.4 um,
y 149.2 to 169.2 um, right behind the pins, with two spare clusters among
them. That area is part of the hard block and a keep-out for the chip's own
cells, which stand outside the outline and reach the ``s_axis`` pins on M4.
The block's sign-off checked no outside wires over it, for spacing or for
coupling. Some of the block's M1 and M9 shapes end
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

Spare cells
-----------

Both levels carry spare cells for later metal-only changes, on no clock
tree and no scan chain, with every input tied low: 12 clusters (180 cells)
in each tile and 22 (328 cells) in the top. Their mix, names and places are
in "Hand-off views", section "Spare cells".

What was not done
-----------------

* No chip floorplan was made: the two-copy placement, its tracks and bump
  conditions are worked out from the block's DEF, not checked in a layout.
* DRC and LVS of a mirrored copy, and the static drop with any bumps other
  than those above, were not run.
* The top's sign-off in signoff-5 failed its record check: the figures in
  ``runs/signoff.csv`` predated release 1.1 (setup +36.2 ps and 4,183.1 um2
  of cells recorded, +14.9 ps and 4,279.3 um2 measured). Every other check
  of both levels passed. The record was renewed on the same layouts, and
  ``signoff run --release`` on both levels passed on them (run release-2:
  SIGNOFF PASS, 29 checks on the tile and 31 on the top, the lock and the
  record compared).
* Release 1.2's earlier builds (signoff-6 and release-3, signoff-7 and
  release-4): the tile's ``[frozen]`` check stopped with "frozen.start is the
  final layout itself", since the tile is 1.1's byte for byte and its start
  was given as DEF, and the top's ``levels`` check was open with it. Since
  commit a5ccde6 the start is that DEF written as a database by openroad
  (``make frozen-start``), and the check passes with every item and layer
  (signoff-8, signoff-9, release-6).
* Sign-off's DRC deck read 244 of the top's 1,216 windows in
  signoff-5 to signoff-9; the other windows were not checked by it. The
  project's V4 check at every tile pin of the whole GDS is a part of
  ``make signoff`` since signoff-8 (0 pairs).
* The project makes no test patterns. That 1.0's patterns still apply rests
  on the chain order and the registers (``make frozen-compare``) and on
  sign-off's equivalence of each netlist with the RTL; no pattern was
  simulated on the 1.1 netlists beyond the chain flush.
* Releases 1.2 and 1.3 used four spare gates of the top; no spare flop has
  been used in a change, so the way a spare flop reaches the clock (specification, "Spare
  cells") has not been exercised.
