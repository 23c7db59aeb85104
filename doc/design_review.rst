Design review
=============

The architecture plan was reviewed against the requirements before design
work, by working concrete failing cases through it. A second reading of the
plan added the cases S1 to S5. Each finding below changed the plan or the
specification, and each has the test or run that shows the fix. The state
column is kept current with the runs; the README names the commit.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 10 27 22 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R1
     - A slip that drifts 90 degrees over 2,000 pairs peaks at 39.5 degrees of
       lag in a first-order tracker with a 1,024-pair time constant, so
       SLIP_COUNT reads 0 whether or not the loop slipped.
     - high
     - Tracker with a slow frequency average and a phase time constant bounded
       both ways (specification, slip detector). The model counts true slips
       against its known carrier.
     - top bench ``stress`` (SLIP_COUNT equals the detector count, one count
       for each carrier excursion) and ``workload`` (both zero); model tests.
     - passing (stress: SLIP_COUNT 3, detector 3, true 0); limit listed in the README
   * - R2
     - A port phase step inside the window moves the argmin a pair late by a
       seed-dependent amount, so a step cannot time the loop latency.
     - medium
     - The model takes the loop latency as a parameter; the phase-step run is
       matched against every latency from 10 to 24, all shown to differ.
     - top bench ``latency`` prints ``loop_latency_cycles``.
     - passing (15 cycles, signoff-4)
   * - R3
     - With an open rotation sign, +1 degree of residual gives a -1 degree
       offset and the loop runs away.
     - high
     - One convention, ``e^(-j*phase)`` for every rotation, error ``+o``.
     - model test of the sign; closed-loop runs ``workload`` and ``freq``.
     - passing
   * - R4
     - The tile's synchronous reset never reached flops behind closed clock
       gates, so sums kept stale values after reset.
     - high
     - Gates open on reset as well as on valid; reset clears sums and delay
       lines; default offsets loaded after reset, input discarded until
       STATUS.ready.
     - tile bench ``reset``; gate simulation from random and all-ones starts;
       top bench ``reset_core``.
     - passing (tile bench ``reset``; gate simulation at both levels, signoff-4)
   * - R5
     - Toggle crossings made or lost events when one domain was reset alone.
     - high
     - Four-phase handshakes for apply, status and slip-count clear (see S1);
       core-in-reset flag gives PSLVERR on core registers.
     - top bench ``reset_core`` and ``reset_apb``, after odd and even APPLY
       counts and during an apply in flight.
     - passing
   * - R6
     - Ties on railed or zero input went to the window's edge and drove the
       loop a quadrant away.
     - high
     - Test phases numbered outward from offset 0, ties to the lowest index.
     - top bench ``flat``: the NCO does not move, no slip.
     - passing
   * - R7
     - The tracker lagged a frequency offset and chattered at pi/4.
     - medium
     - Slow frequency average in the tracker; hysteresis, re-armed within
       pi/8.
     - top bench ``freq``: a large offset held with SLIP_COUNT 0, and a slow
       excursion to 45 degrees that counts once.
     - passing (``freq``: 0, then 1)
   * - R8
     - Twelve tiles in two banks of three rows gave 1.51:1.
     - medium
     - Four rows for every count; twelve tiles in three columns.
     - floorplan script run for 12 and 16 tiles reports the aspect ratio.
     - passing (1.16:1 for 16, 1.08:1 for 12; the routed top of signoff-4
       1.162:1)
   * - R9
     - A 100 um bump array could not hold 3 % static drop, and the 3 % was not
       split between levels.
     - high
     - 50 um bump arrays per rail; 2 % top plus 1 % tile, summed by the
       project's script.
     - sign-off ir at both levels with the bump sources; the sum script.
     - passing (tile 1.00 % and 0.87 %; top grid 1.66 % and 1.88 % at the tile pins, sum 2.66 % and 2.75 %, signoff-4 as signoff-3)
   * - R10
     - The clock budget gave the tile 150 ps, about 100 ps too little.
     - medium
     - Tile 230 ps measured first, top 290 ps, reserve 70 ps.
     - tile insertion delay before the top tree; latency and skew report
       across the hierarchy.
     - passing (tile 148 ps; 525.5 ps and 62.9 ps across the hierarchy, signoff-4 as signoff-3)
   * - R11
     - Tile outputs required by 70 % left the top 229 ps for its heaviest
       stage.
     - high
     - Tile output delay 80 %, input delay 70 %.
     - tile sign-off with these budgets; flat timing on every tile port.
     - passing (tile sign-off passes; flat timing meets every path and both sides of every port budget, worst top side setup +22.6 ps and hold +17.1 ps, tile side setup +17.1 ps and hold +6.3 ps, signoff-4 as signoff-3)
   * - R12
     - Cycle 12 held an add, the unwrap and a gain multiply.
     - high
     - Split over cycles 12 to 15 (15 of 20 cycles).
     - placed timing at SS with the loop's stages named in the worst paths.
     - passing (loop stages 9 to 15 at +50 ps or more, top-place-5; every
       path of the routed top at +50.3 ps or more at SS, signoff-4)

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 10 27 22 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - S1
     - With an edge-detecting toggle, a core reset just after an APPLY toggle
       loads the history flop from the new toggle, so the request is lost and
       the next APPLY waits for ever. A status snapshot in flight during
       ``presetn`` is lost the same way.
     - high
     - Four-phase request and acknowledge levels. A request that differs from
       its acknowledge is pending; after a core reset the core serves it, so
       busy always clears. Status snapshots and the slip-count clear use the
       same rule.
     - top bench ``reset_core``: ``rst_n`` pulsed during an apply in flight,
       then another APPLY; model test of the handshake.
     - passing
   * - S2
     - A tracker advanced by the NCO's own frequency word follows every slip,
       so the counter stays at zero while the loop slips.
     - high
     - The tracker is advanced by a frequency average with a time constant of
       65,536 pairs, much slower than any slip; the stress run fails unless
       the detector counts each excursion that the loop follows.
     - top bench ``stress``; model tests of slips over 500 and 2,000 pairs.
     - passing
   * - S3
     - Zero or railed input makes every window sum equal; index 0 wins and
       lock is reported with no carrier.
     - medium
     - Lock also needs both winning sums at most LOCK_CFG[31:16] for the
       programmed number of pairs.
     - top bench ``flat``: STATUS.lock stays low on zero input.
     - passing
   * - S4
     - If the switch waits for a valid pair, an APPLY with no input never ends
       and a second APPLY holds the APB bus.
     - medium
     - The switch is defined by a clock cycle (``C = R + N_PH + 8``) whether
       or not that cycle carries a valid pair; the marker moves every cycle.
     - top bench ``apply``: two APPLYs with ``s_axis_tvalid`` low complete.
     - passing
   * - S5
     - The synchroniser's output asserts reset asynchronously to ``clk``, so
       output bits can clear in different cycles and clock-gate enables can
       glitch.
     - medium
     - One plain flop after each reset synchroniser; every synchronous reset
       and clock-gate enable comes from it.
     - crossings check in sign-off (reset scheme); top bench ``reset_core``
       checks the output in the cycles after ``rst_n`` falls.
     - passing (sign-off crossings at the top, signoff-4)
