Reference model
===============

The Python model in ``model/`` is the bit-exact, cycle-accurate reference
for ``cpr_tile`` at its pins and for ``cpr_top`` at its ports. It makes the
stimulus, the expected outputs of both benches and the closed-loop figures
below. It needs Python 3.11 and numpy, and nothing else.

=====================  ==========================================================
file                   contents
=====================  ==========================================================
``fixed.py``           ``rnd``, ``sat``, sine and cosine table, rotation, slicer
``window.py``          exact 32-symbol running sums and the 8-pair delay line
``tile.py``            the tile at its pins, one rising edge at a time
``settings.py``        register map, reset values, the settings an APPLY copies
``loop.py``            loop filter, NCO, lock and slip detectors, true-slip count
``top.py``             the top: datapath, loop, APB slave, crossings, resets
``stimulus.py``        QAM symbols, Wiener phase noise, frequency offset, AWGN
``streams.py``         input streams and APB script helpers
``tile_runs.py``       pin-level stimulus of the tile bench runs
``top_runs.py``        the top bench runs and the checks each must pass
``gen_cases.py``       writes ``tests/cases`` (``make cases``)
``loopcheck.py``       closed-loop checks and the stress seed table
``test_model.py``      unit tests (``python3 -m unittest discover model``)
``mutations.py``       breaks the model on purpose and checks that each test fails
=====================  ==========================================================

Tile model
----------

``TileModel.edge()`` takes the pin values sampled at one rising edge and
returns the outputs held in the cycle that this edge starts. In the tile bench,
word ``k`` of ``in.hex`` is sampled at the edge that starts cycle ``k``. The
pair in word ``k`` is rotated in cycle ``k+1`` and reaches ``res_*`` in cycle
``k+5``. This is the same six cycles pin to pin as the specification's
pipeline, counted from the cycle in which the bench drives the pins.

Every stage carries its pair's setting (cos and sin of both phases and the
QAM mode), so a setting follows the pair down the pipeline. ``res_sym`` uses
the TDATA symbol layout in each 28-bit field: I in ``[13:0]`` and Q in
``[27:14]``.

Top model
---------

The two clocks run from one time base in units of 0.1 ps. ``clk`` rises at
470 + 941k ps, ``pclk`` at 5000.5 + 10000m ps, and the resets change at
10000.5 + 10000m ps, the ``pclk`` falling edge inside cycle ``m``. An
``rst_n`` pulse (script operation 0x14) instead falls a whole number of ps
after the ``clk`` falling edge of a given cycle, so it can lie between two
rising edges of ``clk``. Edges are processed in time order. Each edge computes its flops from the values held
before it. A ``clk`` flop that samples a ``pclk`` flop sees that flop's value
at the time of the ``clk`` edge, and the other way round.

The datapath of a pair is computed at the edge that captures it, with the NCO
phase held in the cycle before. Derotation, the tile rotations and the
slicer, the window sums, the reduction and the loop update all happen then.
The register results are scheduled. ``m_axis`` holds the pair in cycle
``c + 13``. The NCO, the slip count and the lock flag hold the update in cycle
``c + loop_latency``. A core reset drops every scheduled result after its
first clearing edge, which is the same as clearing the valid bits of the
pipeline. ``loop_latency`` is a parameter from 10 to 24 (default 15), and
``N_TILES`` is a parameter from 12 to 16.

The control path is modelled flop by flop:

=====================  ==========================================================
group                  flops and rules
=====================  ==========================================================
reset synchronisers    two flops cleared asynchronously, then a plain flop;
                       ``core_rst`` and ``apb_rst`` come from the plain flops;
                       ``apb_rst`` stays set while APPLY is busy
handshake senders      ``apply_req``, the clear request and the snapshot
                       acknowledge (``pclk``); ``apply_ack``, the clear
                       acknowledge and the snapshot request (``clk``); each
                       clears only while both domains are in reset
apply, ``pclk`` side   ``apply_req`` set by a completed APPLY write, cleared
                       when the acknowledge's second synchroniser flop is high;
                       busy = ``apply_req`` or that flop
apply, ``clk`` side    request synchroniser (two flops, no reset); sequencer
                       with R, C = R + N_PH + 8; a done flop in C + 1 sets
                       ``apply_ack`` at C + 2; cleared after the core sees the
                       request low
shadows                reset at each ``pclk`` edge with ``apb_rst`` set and
                       busy low, so never while an apply is busy
status snapshot        core loads ``{count, lock, ready}`` (zeros while in
                       reset) and raises its request; ``pclk`` captures and
                       acknowledges; level four-phase, one refresh every 6
                       ``pclk`` cycles; the held data has no reset; the ``pclk``
                       copy clears while ``apb_rst`` or the core-in-reset flag
                       is set
slip-count clear       level four-phase from ``pclk``; the count clears at the
                       edge after the core sees the request, unless the core is
                       in reset
both-reset terms       ``clk``: ``core_rst`` and ``apb_rst`` through two ``clk``
                       flops; ``pclk``: ``apb_rst`` and the core-in-reset flag
core-in-reset flag     ``core_rst`` through two ``pclk`` flops with no reset
APB slave              registered PREADY, PRDATA and PSLVERR, cleared by
                       ``apb_rst``
=====================  ==========================================================

No synchroniser flop has a reset, and no sending flop is cleared by its own
domain's reset alone. Through a reset of one domain every handshake therefore
runs on, and neither reset alone makes or loses a request. After a core reset
alone, an apply whose done flop was set before the first clearing edge is
acknowledged and not served again. An apply caught earlier is served again
after the post-reset load. The snapshot request keeps its period through a
core reset, and its held data changes only when the handshake is idle. A
``pclk`` edge just after a core reset starts can therefore load the last
snapshot from before the reset. The flag clears the copy from the third
``pclk`` edge after the reset starts.

After ``presetn`` alone, ``apb_rst`` is held in the plain flop of the APB
reset synchroniser (``rst <= ~release | (rst & busy)``) until APPLY busy is
low. The shadows take their reset values at the edge that ends the first cycle
of the reset with busy low. That edge is also the one at which ``apb_rst``
falls once the synchroniser has released, so the first access after the
reset sees the reset shadows. An apply in flight completes with the shadows it
was issued with, also when the core copies them only after ``presetn`` has
fallen. When both resets are asserted, each side clears its senders once its
own reset and its synchronised view of the other are set. At power-on, from
any start state of the synchronisers, this is at the latest the eighth ``clk``
edge (7 ns) and the third ``pclk`` edge (25 ns), inside the four ``pclk``
cycles that the vectors hold both resets low.

Readings of open points
-----------------------

The specification leaves the points below open. The model takes the reading
given, and the bench vectors depend on the readings marked (V).

#. Tile, ``cfg_wr`` and ``cfg_apply`` in the same cycle: the apply copies the
   shadow as it was before that write, and the write lands in the shadow
   only. (V: tile ``config``.)
#. Tile reset: every tile input is captured in a flop. A word with ``rst_n``
   low clears all other state at the next edge, so ``res_*`` are zero one
   cycle after that word. A pair, write or apply in a word with ``rst_n`` low
   is lost. The pair in the first word with ``rst_n`` high is processed.
   (V: tile ``reset``, ``config``, ``random``.)
#. Tile apply in bench words: an apply in word ``a`` takes effect for the
   pair in word ``a+1`` and later. This is the specification's X and X + 1
   with X = ``a - 1``. (V)
#. An APPLY seen while the sequencer is busy (after a core reset, the default
   load runs first) starts when the sequencer is idle. The sequencer is busy
   from R to C + 1, so a request pending over a core reset has
   R = Q + N_PH + 10. The shadows are copied at the edge that ends cycle R.
   (V: ``reset_core``, ``reset_apb``.)
#. The acknowledge clears at the edge after the first cycle, from C + 2 on, in
   which the request synchroniser shows the request low. (V: APPLY busy reads
   only away from the end of busy.)
#. APB slave: PREADY, PRDATA and PSLVERR are registered at the edge that ends
   the setup phase, from the flops as they are before that edge. APPLY busy
   is ``apply_req`` or the acknowledge's second synchroniser flop, and STATUS
   and SLIP_COUNT are the ``pclk`` copy of the snapshot, each before the
   edge. A read at the edge where busy ends or a snapshot loads therefore
   returns the old value. While PREADY is low they are registered again at
   every access-phase edge until PREADY rises. The transfer completes at the
   next edge, where the write takes effect. A setup phase while the ``pclk``
   domain is in reset is evaluated at the first edge out of reset, the held
   reset included. A transfer whose access phase is the first cycle of an APB
   reset completes on the bus with the answer already registered, but its
   write takes no effect. (V, except the last case, which the script cannot
   make because it never places a reset inside a transfer.)
#. An access that errors never waits, even if busy: for example an APPLY
   write while the core is in reset answers PSLVERR at once. Error responses
   return PRDATA 0, except the STATUS read in core reset (0x4). An APPLY read
   in core reset answers PSLVERR. (V: ``apb``, ``reset_core``.)
#. The ``pclk`` copy of the snapshot clears at every edge at which the
   core-in-reset flag is set, as the APB reset clears it. The first
   STATUS or SLIP_COUNT read after the flag clears therefore returns 0 until
   a snapshot from after the reset has loaded, and never status from before
   the reset. A core reset that no ``pclk`` edge sees does not set the flag,
   and the copy then keeps the status from before it until a snapshot taken
   since it began has loaded (specification, "Resets"). (V: ``reset_core``,
   whose read after its 880 ps pulse compares PSLVERR only. The other reads
   after a core reset come at least 250 ``clk`` cycles after the status last
   changed.)
#. The core-in-reset flag lags by two ``pclk`` edges. An access in the first
   ``pclk`` cycle after ``rst_n`` falls is not yet refused, and an APPLY
   written then is served after the core reset. It is dropped only when
   ``presetn`` meets the reset while the flag is set. An access in the first
   cycle after ``rst_n`` rises still answers PSLVERR. An APPLY in the first
   cycle after the flag clears is accepted and, arriving during the post-reset
   load, is served at Q + N_PH + 10. (V: ``reset_apb``, ``reset_core``,
   ``apb``.)
#. The lock flag and the slip count hold a loop update in the same cycle as
   the NCO, ``c + loop_latency``. The clear of SLIP_COUNT takes effect at the
   edge after the core sees the request, and where a counted slip lands at
   that edge the clear wins: the count reads 0 and the slip is lost, as the
   specification says. (V: only through STATUS and SLIP_COUNT reads, which
   the generator places at least 250 ``clk`` cycles after the value last
   changed.)
#. Lock after each update is ``run >= LOCK_CFG[15:0]``, or lock before the
   update with ``miss < 128``, where ``run`` and ``miss`` are the counters
   after the update. For every ``LOCK_CFG[15:0]`` of 1 or more this is the
   specification's rule exactly. With ``LOCK_CFG[15:0]`` = 0 the rule would
   set and clear lock in the same update once 128 bad pairs are counted.
   The set wins, so lock stays set. (V: none of the runs applies 0.)
#. Unused register bits are dropped on write. ``ID`` is ``0x43505200 +
   N_TILES`` (0x43505210 for 16 tiles). (V: ``apb``.)
#. ``out.hex`` skips cycles 0 to 2, so a simulator that misses the
   asynchronous reset at time 0 still checks every cycle after the reset has
   acted. The tile's ``out.hex`` skips until the first word with ``rst_n`` low
   has acted.
#. APB script timing: a line starts at least two ``pclk`` cycles after the
   previous transaction completed, or four after one that waited. A reset
   line starts at least one cycle after the line before, or in the cycle in
   which the transfer before it completes when it is marked so. Such a reset
   changes at the falling edge at which the bench returns the bus to idle.
   Operation 0x07 marks every write whose PREADY is low in the first access
   cycle.
#. Both-reset terms. The APB reset in both conditions is the plain flop of
   the APB reset synchroniser, hold included. The ``clk`` side takes it
   through its own two-flop synchroniser and clears its senders while that
   and ``core_rst`` are set. The ``pclk`` side clears its senders while it
   and the core-in-reset flag are set. (V: ``reset_apb``.)
#. The APB reset is held in the plain flop, ``rst <= ~release | (rst &
   busy)``. A ``presetn`` pulse with no apply busy is therefore as long as
   before. With an apply busy it ends at the edge after the first cycle with
   busy low, which is also the edge that resets the shadows. (V:
   ``reset_apb``.)
#. While the core is in reset, the snapshot carries zeros, from the first
   reset cycle on, and its request keeps running. The ports do not show it,
   because the flag clears the copy. (V: none.)
#. The clear acknowledge follows the request through a core reset. A clear
   that the core sees while in reset does not act (the count is 0 already),
   but it is acknowledged and is not made again after the reset. (V:
   ``reset_core``.)
#. The acknowledge is set at C + 2 from a done flop that is set at the edge
   that starts C + 1 and cleared by the core reset. An apply whose done flop
   is set before the first clearing edge of a core reset is acknowledged,
   even in reset, and is not served again. An apply stopped earlier is served
   again after the post-reset load. (V: ``reset_core``.)
#. The latency run's candidate models (loop latency 10 to 24) keep the lock
   that the integrator reads as the RTL has it at 15: the lock after the
   previous update, or after the one before it when the previous pair was
   captured in the cycle just before. (V: ``latency``.)
#. Power-on. Both resets are low from time 0. ``rst_n`` rises at the falling
   edge inside ``pclk`` cycle 3 (40 ns, four ``pclk`` cycles) and ``presetn``
   one cycle later. (V: every top run.)

True slips are counted against the stimulus carrier. The recovered phase of a
delayed pair is the NCO phase that derotated it plus the mean of its two
winning offsets. The carrier phase of the pair is the mean over its two
symbols. The quadrant is ``round(4 * difference)`` with the difference in
cycles, unwrapped from pair to pair. A new quadrant counts its distance from
the old one once it has held for 1,024 loop updates. The reference is taken
again at the first update after a reset and at every update with
``int_clear``, when the detector also realigns.

Stimulus
--------

Symbols are uniform on the specification's grid. For 4096-QAM the levels are
the odd multiples of 64 up to 4032, and for 1024-QAM the odd multiples of 128
up to 3968. The carrier phase is the discrete Wiener model of "Cycle-slip-less
low complexity phase recovery algorithm for coherent optical receivers" (its
opening discussion of laser phase noise), with independent normal increments
of variance 2 pi x 1e-7 per symbol at the reference level. A frequency offset
of 1e-6 cycles per symbol is added to it. The noise is complex AWGN at the
SNR Es/N0, which is 42 dB for 4096-QAM and 36 dB for 1024-QAM. Components are
rounded half up and saturated to 14 bits. Every run has a fixed seed.

Loop checks
-----------

Each figure below comes from ``python3 model/loopcheck.py`` with the
scenario and seeds named. The reference runs use the default of 100,000
pairs and the ``freq`` runs ``--pairs 30000``. The lock cycle is measured
from a stream that starts at ``clk`` cycle 300. RMS and peak are the
carrier-minus-recovered error after the first 2,000 updates. A bad pair is
one that the lock detector does not count as good, and the last column gives
the longest run of consecutive bad pairs after the first lock.

======================================  =======  ======  ==========  ============  =============  ==========  ==============
run (``loopcheck.py``)                  pairs    slips   true slips  lock at       RMS            lock drops  longest bad
======================================  =======  ======  ==========  ============  =============  ==========  ==============
``ref4096 --seeds 1,2,3``               100,000  0       0           1,346         0.112-0.113°   0, 0, 0     47, 21, 15
``ref1024 --seeds 1,2,3``               100,000  0       0           1,346         0.149-0.150°   0, 0, 0     54, 17, 19
``freq --seeds 1`` (3e-5, 6e-5, 1e-4)   30,000   0       0           1,446-1,492   0.111-0.112°   0, 0, 0     7, 2, 3
``freq --seeds 2`` (3e-5, 6e-5, 1e-4)   30,000   0       0           1,446-1,484   0.113°         0, 0, 0     21, 10, 18
======================================  =======  ======  ==========  ============  =============  ==========  ==============

The slip columns give the detector count and then the true-slip count. The
peak error is at most 0.54° at 4096-QAM and 0.73° at 1024-QAM. The default
gains (KP 40, KI 48), LOCK_CFG (0x18000400) and SLIP_CFG (0x0000100C) are
unchanged.

Pull-in after a core reset. ``loopcheck.py restart --pairs 100000 --seeds
1,2,3,4 --tiles 16,12 --jobs 4`` (12 minutes) gives the reference stimulus
for 2,000 pairs, a core reset, and then the reference restarted at a fixed
carrier phase from the first cycle of STATUS.ready, with the reset settings.
The phases are 5, 10, 15, 20, 25, 30, 35, 40, 44 and 45 degrees from the
NCO's 0, either sign: 80 starts for each tile count. Pairs to lock count
from the first pair accepted after the reset to the pair whose update sets
lock.

==============  ======  =========  =============  ==============  ================
starting phase  tiles   locked     pairs to lock  slips in the    slips in 30,000
                                                  pull-in         pairs after lock
==============  ======  =========  =============  ==============  ================
5 to 10°        16      16 of 16   1,143-3,705    0               0
15 to 25°       16      24 of 24   1,772-24,983   0               0
30 to 40°       16      24 of 24   4,572-22,736   0               0
44 and 45°      16      16 of 16   7,609-13,329   0               0
5 to 10°        12      16 of 16   1,202-13,354   0               0
15 to 25°       12      24 of 24   2,170-54,381   0               0
30 to 40°       12      24 of 24   5,104-23,139   0               0
44 and 45°      12      16 of 16   7,963-16,924   0               0
==============  ======  =========  =============  ==============  ================

No start lost lock or counted a true slip after it locked. The median is 8,406
pairs with 16 tiles and 9,939 with 12. The pull-in is slow and uneven
because the phase error is clipped at the window's edge while the carrier
lies beyond it, and the integrator is held until lock.

The same starts on the model of release 1.2, whose integrator ran from the
first update (this ``loopcheck.py`` on a checkout of that model), did not lock
in 100,000 pairs from 5 of the 80 starts with 16 tiles (-44° on seed 1, +35°
on seed 1, +20° on seed 2, +45° on seed 3, +30° on seed 4) and 15 with 12
tiles. In each, the detector counted 196 to 366 slips and the integrator
ended at -23,995 to -47,975 NCO units per pair, with the carrier's offset at
+34. Of the starts that locked there, 10 with 16 tiles and 11 with 12 counted
1 to 4 slips during the pull-in.

Reach from FREQ_INIT 0. ``loopcheck.py ref4096 --pairs 20000 --seeds 1,2
--frequency F --tiles N`` with no ``int_clear``:

===============================  ==================  ==================
offset (cycles per symbol)       16 tiles            12 tiles
===============================  ==================  ==================
1e-5, 1.5e-5                     locked              locked
2e-5                             locked              not locked
2.5e-5                           locked              not locked
3e-5                             not locked          not locked
===============================  ==================  ==================

The detector counted 1 to 4 slips in every run from 2e-5 up, locked or not,
because the tracker is not aligned without ``int_clear`` (specification,
"Slip detector", time constants). The model of release 1.2 locked at 3e-5
with either tile count and at 1e-4 with 16 tiles.

The frequency runs apply FREQ_INIT at 1.02 times the offset with
``int_clear``. They gave the same figures again with the detector that the
clear leaves disarmed (``freq --pairs 30000 --seeds 1,2``, 45 s): each
release sees only the small word as its difference and re-arms the detector
at its first update. The valid stream starts after that APPLY, ``int_clear`` is
released after 2,000 pairs, and the offset is then held without a count.

With the miss counter of the specification's lock detector, the lock flag
did not drop in any run of the table. The same reference commands with the
earlier rule, lock set only while the run of good pairs was at least 1,024,
dropped it 5, 4 and 3 times at 4096-QAM and 8, 7 and 7 times at 1024-QAM,
for 1,024 pairs each time. Seeds 4 to 8 of both reference runs give no drop
either, with longest bad stretches of 32, 16, 27, 25 and 18 pairs at
4096-QAM and 35, 17, 27, 27 and 16 pairs at 1024-QAM.

The long stretches are not single outlier symbols, and most are longer than
the 16 pairs that one outlier can hold. With six of the eight seeds (1, 2,
4, 6, 7 and 8) the longest stretch lies at the same updates in both modes.
The two modes share only the carrier's phase noise, so these stretches
follow the carrier. In the longest (seed 1, updates 72,175 to 72,221 at
4096-QAM and 72,170 to 72,223 at 1024-QAM) the winning offsets walk from -16
to -24 (-2.1°) and back, while the recovered phase, the NCO phase plus the
offset, stays within the peak error above. The NCO phase is then at least
1.4° from the carrier, and the phase search makes up the difference. A
first limit of 64 pairs held in every reference run with only 10 pairs to
spare in the worst (``ref1024 --seeds 1``, 54 pairs), so the limit was raised
to 128 pairs (eight windows).

Slips
-----

The detector follows the recovered phase and the true count follows the
carrier. The two agree while the loop follows the carrier and its slips are
quick and far apart. The ``freq`` bench run shows one case where they must
differ: a 70° carrier excursion over 2,500 pairs that the loop follows counts
once on the detector (as the specification asks) and zero true slips. Its
second part repeats the excursion after an ``int_clear`` release (below),
where the true count cannot follow the recovered phase at all.

Release of ``int_clear``. The clear leaves the detector disarmed
(specification, "Slip detector"), so the release counts nothing at any word,
and the detector re-arms once the difference is back within pi/8. Release 1.1
armed the detector at the clear instead, and counted a slip at the first
update after every release above pi/4 per pair.
``DetectorLimits.test_blind_time_after_a_release`` measures the updates from
the release to the one that re-arms the detector, on a loop locked at the word
with FREQ_INIT equal to it. At pi/2 per pair and A = 12 that is 5,679
updates, and ``2**A * ln(4) + 1`` gives 5,679.3. The other cases of the
specification's table (356 to 7,340 updates) are each within one update of
the formula. ``DetectorLimits.test_freq_init_away_from_the_word`` gives the
cases with FREQ_INIT away from the word.

The second part of the ``freq`` bench run makes the same release in the
closed loop. On the carrier of the first part (5e-5 cycles per symbol, a loop
word of about 1,678 NCO units per pair) it clears SLIP_COUNT and applies
``int_clear`` with FREQ_INIT 0x4006AF, which is pi/2 per pair above
1.02 times the offset. The extra quadrant per pair turns both symbols of
every pair by pi/2, which the slicer does not see, so the loop stays locked
(STATUS 0x3). The release switches at ``clk`` 16,486, and the first update after it sees a
difference of 89.95°. The detector counts nothing and re-arms at the update of the pair captured at ``clk`` 21,781,
5,296 updates after the release. That is earlier than the 5,679 of the locked
loop, because FREQ_INIT stands 33 units per pair above the loop's word, and
the ideal detector gives 5,312 updates for that mismatch (specification,
"Slip detector"). The generator prints these figures as ``release_clk``,
``rearm_clk`` and ``rearm_updates``. The excursion then starts at ``clk``
22,600, 819 pairs after the re-arm, from a lag of +16.1°. The lag passes
pi/4 at ``clk`` 24,218 and the count lands at 24,233 (the loop latency
later). The tracker moves by pi/2 to a lag near -pi/4, which returns within
pi/8 at ``clk`` 24,737 (it stays between -44.9° and -10.3° to the end), so
the excursion counts once. SLIP_COUNT reads 0 after the release and 1 at the end, equal to the
detector's count.

A stretch of low SNR on the reference 4096-QAM carrier, followed by the
reference SNR (42 dB) to the end of the run, provokes no slip. Each row is
one ``python3 model/loopcheck.py stress`` command with the options shown:
``--lead`` pairs before the stretch, ``--noisy`` pairs in it and ``--tail``
pairs after it. The table gives every seed tried, 104 runs in all.

=================================================  ================  ================
``stress`` options                                 seeds             detector / true
=================================================  ================  ================
``--snr 29 --lead 1500 --noisy 6000 --tail 4000``  1 to 8            0/0 each
``--snr 28 --lead 1500 --noisy 6000 --tail 4000``  1 to 4            0/0 each
``--snr 29 --lead 1500 --noisy 8000 --tail 3500``  3, 9 to 17        0/0 each
``--snr 29 --lead 1000 --noisy 7000 --tail 3800``  3, 6, 8, 10, 11,  0/0 each
                                                   14, 18 to 21
``--snr`` 20, 22, 24, 26, otherwise as row 1       1 to 4            0/0 each
``--snr`` 30 to 36, otherwise as row 1             1 to 8            0/0 each
=================================================  ================  ================

Where the loop has locked before the stretch, lock falls 128 bad pairs into
it, in every such run. From then on the
integrator stays at FREQ_INIT (0), so the NCO moves only by the proportional
term of an error that is clipped at the window's edge and averages near zero.
The recovered phase stays near where it was, and over the stretch the
carrier moves by its own phase noise and offset, a few degrees. The loop
locks again after the stretch, and every run ends locked. With ``--lead
1000`` the loop has not locked when the stretch starts, and it locks after it
(``clk`` 9,242 to 9,379). A burst can therefore no longer drive the
integrator and run the recovered phase away, and the detector and the true
count agree (0 and 0) in every run.

The ``stress`` bench run provokes its slips with carrier excursions at the
reference level instead (``loopcheck.py excursions``): after 1,500 pairs,
three excursions of +80°, -80° and +80°, each over 3,200 pairs and 5,000
pairs apart. The loop stays locked and follows each one, so the true count
stays 0. With A = 12 the tracker lags the recovered phase by about 55° at the
end of each excursion (specification, "Slip detector", time constants), so the
detector counts once per excursion and re-arms before the next. Seeds 1 to 8
each count 3 with no lock drop, and their longest bad stretch during an
excursion is 32 to 113 pairs. The bench run uses seed 6 (counts at ``clk``
3,889, 8,816 and 13,837). It checks that SLIP_COUNT (3) equals the detector's
count, that each excursion counts once and that lock holds, and records the
true count (0).

Bench vectors
-------------

``python3 model/gen_cases.py`` writes all runs in 67 to 69 s at a load
average of about 5. Two runs gave the same 84 files byte for byte. It stops
with an error when a run does not show what it must. The tree is 11 MB.
The reset runs place a few lines from a first pass of the model (an access
in the first cycle after a reset, a pulse just after an acknowledge or a
snapshot request) and then check that the second pass hit that case.

===========  ======  ================================================================
top run      cycles  contents and checks
===========  ======  ================================================================
workload     30,000  4096-QAM reference, valid every cycle; SLIP_COUNT (0x06) 0, true
                     slips 0, detector 0; output valid in every cycle from 2,000 to
                     29,900 (2 symbols per cycle)
qam1024       6,000  1024-QAM reference after an APPLY of CTRL 0x1; no slips, locked
gaps          7,000  random valid gaps and an idle stretch; no slips, locked
latency       4,000  1.5° phase step at pair 2,000; ``lat_10`` to ``lat_24`` all
                     differ (first difference at cycle 212); ``out.hex`` is ``lat_15``
apply        12,000  gains, offset table and QAM mode changed mid-stream; APPLY while
                     busy (0x07); shadow write while busy (0x07); APPLYs and writes
                     with no valid input complete; hold on and off
reset_core   47,900  ``rst_n`` after one and after two APPLYs; in the cycle after an
                     APPLY completes (served again at Q + N_PH + 10); an APPLY in the
                     first cycle after the core-in-reset flag clears (served at
                     Q + N_PH + 10); one-cycle pulses just after an acknowledge is
                     set (not served again), with the snapshot request high, and with
                     a SLIP_COUNT clear in flight (one clear); pulses during the
                     post-reset load; accesses in reset and in the first cycle
                     after; the snapshot requests rise on the same ``clk`` edges as
                     in a run with no reset. From cycle 12,000, a pair in every
                     cycle and ``rst_n`` pulses of 300, 1, 880 and 600 ps between two
                     rising edges of ``clk`` (operation 0x14), one of 100 ps 20 cycles
                     into the last one's post-reset load and one of 500 ps that holds
                     an edge: two cycles of reset (three for the last), no output
                     from Q0 + 1 until the eighth pair accepted from C on has passed,
                     then the outputs of a block started from reset (a second model
                     run), STATUS 0x3 before each pulse; where the core-in-reset flag
                     misses a pulse, an APPLY at the edge where a seen reset would
                     refuse it is taken and served at Q + N_PH + 10, STATUS answers
                     without error (0x3 from before the reset in the model, not
                     compared) and a SLIP_COUNT clear is taken; where it sees the
                     1 ps pulse, STATUS at that edge answers PSLVERR and 0x4. Then,
                     from ``clk`` 21,100, two core resets in mid-traffic, each
                     followed by the reference restarted
                     at a fixed carrier phase from the first cycle of STATUS.ready
                     (seed 1 at -44°, seed 3 at +45°, as ``loopcheck.py restart``
                     draws them): each locks, STATUS reads 0x3 330 cycles after the
                     lock, and SLIP_COUNT, cleared then, reads 0 about 3,270 pairs
                     later, with no slip and no lock drop
reset_apb    10,000  ``presetn`` after one, two and four APPLYs; in the cycle after an
                     APPLY completes, with the core copying before the reset; during
                     the post-reset load of a core reset, with the APPLY copied after
                     ``presetn`` (served with KP 100); both held in reset until busy
                     clears; a SLIP_COUNT clear across ``presetn`` (two clears for two
                     writes); ``presetn`` while the core is in reset (request
                     dropped); one access in the first cycle after a held reset and
                     others that wait for it
flat         73,000  600 pairs of zeros and 600 of railed pairs: phase error 0 inside
                     each burst, lock lost 128 pairs into it and low at its end, no
                     slip; then LOCK_CFG 0x80000400, which passes zero input, and
                     65,700 pairs of zeros: locked, the lock run counter held at
                     65,535 for the last 1,901 updates
freq         25,600  5e-5 cycles per symbol acquired with ``int_clear`` and FREQ_INIT:
                     SLIP_COUNT 0; then a 70° excursion over 2,500 pairs: SLIP_COUNT 1;
                     then SLIP_COUNT cleared and ``int_clear`` with FREQ_INIT 0x4006AF
                     (pi/2 per pair more) released: SLIP_COUNT 0, locked, the detector
                     re-armed at update 5,296; the same excursion after it: SLIP_COUNT
                     1, detector 1 (see Slips)
stress       17,700  three carrier excursions of 80° over 3,200 pairs, seed 6 (see
                     Slips): SLIP_COUNT 3 = detector 3, one count per excursion, no
                     lock drop, checked; true count 0, recorded only; then a clear,
                     which reads back 0
apb           6,000  reset values, read-back with unused bits, unmapped, unaligned,
                     out-of-range OFFSET and read-only errors, core registers in core
                     reset, the SLIP_COUNT clear that waits
detect       16,700  railed pairs under a LOCK_CFG threshold of 0x7C00, 8 below their
                     rounded sum: offset 0 wins every window, lock lost (STATUS
                     0x1); ``int_clear`` with FREQ_INIT 0x400000, released: no slip
                     (SLIP_COUNT 0); FREQ_INIT 0x7FFFFF and
                     0x800000: integrator on both rails; an APPLY of LOCK_CFG 16
                     pairs and SLIP_CFG B 0 pending across ``rst_n``: the 34 updates
                     before it switches keep the reset settings (no lock), then A and
                     B 31 hold the tracker for 2,700 pairs with no slip; two ``rst_n``
                     pulses, each with an APPLY that reaches the core during the
                     post-reset load (36 and 37 cycles after Q), each followed by a
                     70° excursion over 2,000 pairs that counts once; the excursions
                     start 400 pairs after the restart, before lock, and the held
                     loop follows them unlocked to the end (STATUS 0x1 at the last
                     read)
===========  ======  ================================================================

The top runs add up to 255,900 ``clk`` cycles. ``qam1024``, ``gaps`` and
the first part of ``flat`` were shortened from 10,000, 9,000 and 8,000
cycles. Each still ends locked, ``flat`` (the closest) 470 cycles before its
STATUS read near cycle 6,580. The tile runs are ``config``, ``ties``,
``saturation``, ``qam``, ``gaps``, ``reset`` and ``random``, 2,500 to 6,000
cycles each, 24,000 in all.

The ``detect`` run and the long zero stretch of ``flat`` give each of these
cases an output that differs when the logic behind it is wrong:

* The lock threshold. Railed pairs rotated by any offset of the window slice
  to the same error, so every window sum is 0x7C08 and offset 0 wins. The
  threshold 0x7C00 fails them and 0x7C40 would pass them.
* The detector's arming by ``int_clear``. ``int_clear`` sets the tracker to
  the recovered phase without the advance by the frequency average, so the
  first update after it sees the whole frequency word as the difference.
  With 0x400000 (pi/2 per pair, which the 4-fold constellation does not
  see) that difference is pi/2. The clear leaves the detector disarmed, so
  SLIP_COUNT reads 0. A detector that the clear arms, as in release 1.1,
  counts one slip there. The loop stays locked. The ``freq`` run makes the
  same release and then counts a real excursion after the re-arm.
* The post-reset load. It switches the reset settings in, and an APPLY
  that waits over it switches at Q + N_PH + 10. The settings are held by
  the stream: pairs only in the 42 cycles between the two switches, and none
  after them until the STATUS read. A lock run of 16 pairs would set lock in
  that window, and a frequency average with B 0 would take the frequency
  word. The tracker is then held (A and B 31), so a wrong frequency average
  there would move it by the word it took at every pair.
* An APPLY that reaches the core during the post-reset load. The sequencer
  copies the shadows when the request arrives and switches them at a fixed
  step after the load, so the copy is held for a number of cycles that
  depends on the arrival. The run has one arrival at an even and one at an
  odd distance from Q. The slow slip after each counts only with the
  tracker's time constant of 4,096 pairs that the copy carries.
* The integrator on both rails, and the lock run counter at 65,535.

The generator places the resets and APPLYs of ``detect`` from runs of its
script on an idle stream, which have the same timing, and moves the second
pulse by a ``pclk`` cycle until the two arrivals differ in parity. The
frequency average cannot meet its rails, so ``signoff/cpr_top.function.toml``
excludes those two branches of ``cpr_slip`` from coverage. It starts inside
-2**31 to 2**31 - 256 and each update moves it toward ``fw * 256``, which
lies in the same range, by at most the distance.

Sign-off of the bench
---------------------

``signoff run -j 4 signoff/cpr_top.toml --only lock,design,bench --out
build/so-bench`` and the same with ``--only coverage,mutants,faults --out
build/so-cov`` ran the 12 top runs on the RTL in which the integrator is held
while the loop is out of lock:

=====================  ====================================================
item                   result
=====================  ====================================================
bench                  16 of 16 items passed, 13.4 s of simulation
                       (``reset_core`` 2.0 s, ``stress`` 0.9 s)
coverage               100 % of lines (782) and of branches (290), with two
                       exclusions
mutants, whole design  27 of 30 caught (bar 26)
mutants, control       20 of 20 caught (bar 14)
faults                 2 of 2 caught
=====================  ====================================================

The draw holds no mutant of the clear's arming or of the integrator's hold,
so ``signoff/cpr_top.function.toml`` plants both faults, and each must fail
the bench. ``tests/faults/old_arming.patch`` puts back the arming of release
1.1: the ``freq`` run fails at its SLIP_COUNT read after the release
(expected 0, read 1). ``tests/faults/integrator_unheld.patch`` puts back the
integrator of release 1.2, which runs while the loop is out of lock: the
``workload`` run fails at cycle 238, its first output after the loop updates
differ. ``--only design,bench,faults --out build/so-faults`` passed both.

The same vectors on the RTL of release 1.2 fail 11 of the 12 runs at their
first output after the loop updates differ (cycles 221 to 495), and pass
``freq``, whose loop runs only under ``int_clear`` or in lock. That RTL's
pull-in runs away as its model does. With the outputs of ``reset_core``
written by release 1.2's model and its STATUS and SLIP_COUNT reads expected as
the run requires, the bench on that RTL stops at the STATUS read about 11,200
pairs after the restart at -44° ("apb.hex line 51 (op 03, paddr 020, pclk
cycle 2161): PRDATA expected 00000003, got 00000001").

Before the ``detect`` run the same draw gave 25 of 30 and 17 of 20
(``build/model/so_mut0``). The five mutants that ``detect`` then caught were
a threshold with bit 6 set, bit 3 of the staged A that flips every cycle, a
detector that ``int_clear`` does not arm (the RTL of that time armed it), and
LOCK_CFG pairs and SLIP_CFG B taken at the post-reset load. The integrator's rails and the lock run
counter's hold were the branches not reached before.

The mutants check took 568 s. Its three survivors are those of the RTL of
release 1.1. No stimulus at the ports can catch them while ``scan_en`` is
low:

========  ====================================================  ======================
mutant    change                                                verdict
========  ====================================================  ======================
7         bit 7 of ``u_slip.difference`` inverted at the A      equivalent, proved on
          input of the re-arm compare ``difference <            the compare alone
          24'sh10_0000`` (``cpr_slip``, ``within_eighth``)
14        ``u_rst_sync_core.rst`` stuck at 0 where it clears    equivalent, judged
          ``switch_delay[14:1]`` (``cpr_top``)                  from the RTL on a
                                                                proved property
16        the shadow clock gate of ``u_tile[9].u_cfg``,         equivalent while
          phase 0, on the inverted clock                        ``scan_en`` is low,
                                                                judged from the RTL
                                                                on a proved property
========  ====================================================  ======================

Mutant 7. On a signed 24-bit value, ``difference < 2**20`` is true exactly
when bit 23 is set or bits 22 to 20 are all zero. Bits 19 to 0 never decide
it. The inverted bit reaches only the A input of this one compare (the other
term of ``within_eighth`` reads the true value), so ``within_eighth`` and
everything after it are unchanged. ``tests/formal/rearm_compare.sv`` states
the compare on a free ``difference`` and on the same value with bit
``FLIPPED_BIT`` inverted, and requires the two results to agree:

.. code-block:: console

   yosys -p 'read_verilog -sv tests/formal/rearm_compare.sv; prep -top rearm_compare;
             sat -prove same 1 -verify'

This ends with "SAT proof finished - no model found: SUCCESS!" for bit 7,
and also for each of bits 0 to 19. With ``chparam -set FLIPPED_BIT 20
rearm_compare`` before ``prep`` the proof fails, with ``difference`` = 0 as
its counterexample. The proof covers the compare alone. That the mutant
changes only the A input of that compare is taken from the mutant report.
``make formal`` runs both proofs of this section, requires the one for bit 20
to fail, and is part of ``make test``.

Mutant 14. The mutant differs from the design only after a core reset that
starts within 14 cycles of a ``set_sw`` pulse. The design clears the pulse,
and the mutant shifts it on through the reset and beyond. A reset of more
than 14 cycles shifts it out in both, because ``set_sw`` is low in reset. A
pulse that is left over reaches its unit at most 14 cycles after ``set_sw``,
so within 14 cycles of the reset's end. It loads the unit's copy from
the ``set_*`` registers of ``cpr_cfg``:

=======================  ==============  =================================  ==================
delay                    unit            copies                             reset of both
=======================  ==============  =================================  ==================
``switch_delay[10]``     ``u_reduce``    offset table (low 10 bits)         default offsets
``switch_delay[11]``     ``u_slip``      lock threshold                     0x1800
``switch_delay[12]``     ``u_loop``      hold, KP, KI                       0, 0x28, 0x30
``switch_delay[13]``     ``u_loop``      int_clear, FREQ_INIT               0, 0
``switch_delay[14]``     ``u_slip``      int_clear, FREQ_INIT, lock pairs,  0, 0, 0x400, 12, 16
                                         A, B
=======================  ==============  =================================  ==================

The same core reset sets the ``set_*`` registers and every unit copy to the
same values. After the reset ``cpr_cfg`` changes ``set_*`` only at the
switch of a served APPLY (``switch_load``). The post-reset load comes first
and takes N_PH + 9 = 41 cycles, and its own switch leaves ``set_*`` as they
are. The APPLY's switch then follows at step N_PH + 5 = 37 of its own
sequence. ``switch_load`` is therefore low for 80 cycles after the last
reset edge, which is proved below. A leftover pulse copies a reset value over
the same reset value. A load has no other effect in these units. ``u_in``
reads ``switch_delay[0]``, which is ``set_sw`` itself and is not in the
mutated register. With ``test_mode`` high the reset can be a single cycle,
and the argument is the same.

Mutant 16. With its clock inverted, the gate's latch is open while ``clk``
is high, and the gated clock rises at the falling edge of ``clk``. The shadow
then loads at the falling edge inside the cycle in which ``write_en`` is
high, instead of at the rising edge that ends that cycle. ``write_en``,
``cos_edge`` and ``sin_edge`` come from the tile's edge registers and its
reset flop, which change only at rising edges. Both copies therefore take
the same value in the same cycle, and differ only in the second half of that
cycle. The shadow is read only by the active copy, at a rising edge with
``apply_edge`` or ``reset`` high, and in reset the active copy takes its
reset value. The mutant can therefore show only when a write to that tile
and phase meets an apply in the same cycle. ``cpr_cfg`` never raises both
strobes together, which is proved below. ``cfg_wr`` follows steps 0 to 31
of a sequence by three cycles, and ``cfg_apply`` follows step 38 by one. The
step rises by one per cycle, and restarts at 0 only after step 40 and an
idle cycle. A core reset clears both strobes and the step. ``cpr_bcast`` and
the tile's edge registers delay both strobes equally.

With ``scan_en`` high every gate is open, both copies load in every cycle,
and the mutant shortens the path from the bus to the active copy by one
cycle. ``scan_en`` is static and low in functional operation (Interface,
section Integration), and the RTL has no specified function with it high, so
the bench never raises it.

``tests/formal/cfg_strobes.sv`` holds ``cpr_cfg`` and ``cpr_bcast`` with
free inputs, ``rst`` and ``apply_request`` among them, from any start state.
After the first reset edge it asserts that ``cfg_wr`` and ``cfg_apply``, and
``tile_cfg_wr`` and ``tile_cfg_apply``, are never high together, and that
``switch_load`` stays low for ``SETTLED_AFTER`` = 80 cycles after each reset
edge:

.. code-block:: console

   sby -f -d build/formal/cfg_strobes tests/formal/cfg_strobes.sby

The property-directed reachability engine proves all three in under 10 s.
With ``SETTLED_AFTER`` = 81 the third assertion fails, and with a copy of
``cpr_cfg`` whose STEP_APPLY is N_PH the first one fails. The proof steps
every flop in every cycle, so the registers behind clock gates
(``staged_offset``, ``set_offset`` and the bus fields of ``cpr_bcast``) are
not modelled as gated. The assertions read only registers on ``clk``. The
rest of both arguments, the reset values of the units and the timing inside
``tile_cfg``, was judged from the RTL.

A differential simulation, which is not kept in the repository, supports
the two judgements. It compared every output in every cycle, and the unit
copies of the table above, between the RTL and a copy with mutant 14, and a
copy with mutant 16 applied to both phases of every tile. The stimulus used
three seeds of 200,000 ``clk`` cycles each. It had random settings, random
input and 610 to 634 APPLYs per seed, with 93 to 97 random core resets of
0.1 to 20 ns and 621 to 716 resets of 0.1 to 4 ns started 0 to 13 cycles
after a ``set_sw`` pulse. No difference was found. In seed 1, 476 resets
ended with a pulse still in the mutant's ``switch_delay``, and the strobes
never met on the tile bus. A copy whose active clock gate, rather than the
shadow's, was on the inverted clock differed from cycle 739, so the
comparison can fail.

Tests
-----

``python3 -m unittest discover -s model -t .`` runs 56 tests in 17.3 s
(at a load average of about 5). They cover
the sine and cosine table, the rotation sign, the slicer in both modes with
saturation, the window against a brute-force sum, ties, the outward offset
order, zero and railed input, and zero input that never sets lock. They cover
the lock detector: a stretch of 16 bad pairs, as one outlier gives, keeps
lock, 127 consecutive bad pairs keep it and the 128th clears it, a good pair
between two stretches of 127 keeps it, and ``LOCK_CFG[15:0]`` = 0 keeps it.
They cover the slip detector (90° over 500 and 2,000 pairs, hysteresis, a
slow drift that must not count), a SLIP_COUNT clear at the edge where a slip
is counted (the count reads 0) and apart from it, APPLY under ``rst_n`` alone
and under ``presetn`` alone, and the fact that latencies 10 to 24 all give
different outputs.

``WordNearPiPerPair`` locks the loop at a word 671 units above pi per pair,
where the detector counts more than 1,000 slips with no true slip, and 2,601
units above it, where nothing is counted (specification, "Slip detector").
``SnapshotAge`` holds the age of a STATUS answer below 9 ``pclk`` cycles and
the first load of a cleared count to 4 to 9 ``pclk`` edges after the
clearing write, over 660 writes (specification, "Status and slip-count
clear"). Each fails on the other's word or with a window of one edge less.

Seven tests in ``DetectorLimits`` cover the limits of the loop and the
detectors: the integrator on both rails, the lock run counter held at 65,535,
and a frequency average that meets neither rail for any B from either end of
its range. The other four cover the detector around ``int_clear``:

================================================  =========================================
test                                              case and outcome
================================================  =========================================
``test_int_clear_disarms_the_detector``           armed or disarmed before the clear: a
                                                  jump beyond pi/4 at the release is not
                                                  counted, the same jump after the re-arm
                                                  is
``test_release_of_a_fast_int_clear_counts_``      released at pi/2 per pair: no count in
``nothing``                                       6,490 updates, then one slip counted once
``test_blind_time_after_a_release``               updates to the re-arm at 3pi/8, +-pi/2
                                                  and 3pi/4 per pair (A 8, 10, 12), each
                                                  within one update of
                                                  ``2**A * ln(|d_0| / 2**20) + 1``
``test_freq_init_away_from_the_word``             FREQ_INIT 240 and 480 units per pair off
                                                  the word: no count; 1,024 above it: a
                                                  count at update 6,058
================================================  =========================================

With the model of release 1.1 (the clear arms the detector) all four fail.

Five tests in ``IntegratorHold`` cover the integrator's hold at
``FREQ_INIT * 256`` while the lock flag that it reads is clear (FREQ_INIT 1,000
in the first four):

================================================  =========================================
test                                              case and outcome
================================================  =========================================
``test_held_until_lock``                          1,024 good pairs with e = 8: held at every
                                                  update, lock set at the last; the next
                                                  update integrates (FREQ_INIT * 256 + 384)
                                                  and advances the NCO by 1,002 + 320
``test_back_to_back_reads_the_update_before``     the same with every pair captured in the
                                                  cycle after the last: the first update
                                                  after the lock is still held
``test_held_again_after_loss_of_lock``            128 bad pairs integrate while lock holds;
                                                  the updates after the lock falls are held
``test_reset_clears_both_flags``                  after a reset the first update is held,
                                                  back to back or not
``test_lock_visibility_in_the_top``               the top model, on a clean carrier at
                                                  2e-5 cycles per symbol: with a pair every
                                                  cycle the integrator first moves two
                                                  updates after the lock is set, with a
                                                  pair every other cycle one update after
================================================  =========================================

With the model of release 1.2 (no hold) all five fail.

Four tests, in the classes ``ReadsAtTheEdge`` and ``StatusOverCoreReset``,
cover the readings of the APB slave and the status copy:

==========================================  =============================================
test                                        read and answer
==========================================  =============================================
``test_apply_busy_at_its_end``              APPLY at the edge where busy falls: 1. One
                                            edge later: 0.
``test_status_at_a_snapshot_load``          STATUS at the edge that loads the first
                                            snapshot with ready: 0x0. One edge later: 0x1.
``test_first_read_after_the_flag_clears``   STATUS after a 1-cycle and a 10-cycle
                                            ``rst_n`` pulse, with ready set before: 0x4
                                            with PSLVERR two cycles after the cycle in
                                            which ``rst_n`` rises, 0x0 three cycles after.
``test_snapshot_held_over_a_core_reset``    ``rst_n`` falls just before a snapshot load.
                                            The load takes the data from before the
                                            reset, and a STATUS read before the flag is
                                            set gives 0x1.
==========================================  =============================================

With the previous ``top.py`` (reads after the edge, no clear of the copy) the
first three fail. The fourth needs a record that the previous ``top.py`` did
not keep, and the mutation below checks its fault.

Eight tests in ``HandshakesOverResets`` cover the handshakes over resets.
They read flop traces of an idle run, taken after every edge of both clocks:

===========================================  ===============================================
test                                         case and outcome
===========================================  ===============================================
``test_presetn_during_an_apply``             ``presetn`` in the cycle after an APPLY
                                             completes: the apply completes with KI 60,
                                             ``apply_req`` falls only on its acknowledge,
                                             the shadows reset at the edge after busy
                                             clears, and a read issued meanwhile waits
                                             and returns the reset KI
``test_rst_n_before_the_apply_finished``     ``rst_n`` in the cycle after an APPLY
                                             completes: served again at Q + N_PH + 10,
                                             acknowledged once
``test_rst_n_after_the_acknowledge``         ``rst_n`` just after ``apply_ack`` rises:
                                             the acknowledge completes in reset, one
                                             apply, the core keeps the reset settings
``test_short_rst_n_pulse_mid_snapshot``      a 1-cycle pulse with the snapshot request
                                             high and an 8-cycle pulse: the requests
                                             rise on the same edges as with no reset,
                                             carry zeros while in reset, and no request
                                             rises while ``pclk`` takes the data
``test_clear_across_presetn``                ``presetn`` in the cycle after a
                                             SLIP_COUNT write: the request falls only on
                                             its acknowledge; the next write clears again
``test_clear_across_rst_n``                  ``rst_n`` in the cycle after a SLIP_COUNT
                                             write: the acknowledge runs on in reset, and
                                             two writes give two clears
``test_both_resets_clear_everything``        both resets over a pending APPLY: every
                                             sender is 0 after each edge with both
                                             resets set, no apply, reset shadows
``test_power_on_from_any_sender_state``      every sender and synchroniser flop 1 at
                                             time 0: nothing is served after power-on
===========================================  ===============================================

``python3 model/mutations.py`` applies 38 deliberate faults, one at a time,
to a copy of the package and runs the tests named for each. Ten of them break
the lock detector or the clear: lock by the run alone (the earlier rule),
lock set from the miss count, ``>`` for ``>=``, a loss limit of 127 or 129, a
7-bit miss counter, a miss count that a good pair does not clear, set and
clear in the other order, a slip kept over a clear, and a clear that is
ignored. Four put back the earlier control path one piece at a time: APPLY
busy read after the edge, STATUS read after the edge, a status copy that the
core-in-reset flag does not clear, and snapshot data that a core reset
clears. Four put back the earlier reset rules one piece at a time: ``pclk``
senders cleared by ``presetn`` alone, shadows reset at the start of the APB
reset, an APB reset that is not held while busy, and ``clk`` senders cleared
by a core reset alone. Two leave the senders uncleared in a reset of both
domains, one for each side. Each of the 38 tests fails under at least one
fault, and in the last run every one of the 48 named test failures happened
(39 s). Two tests also pass with the earlier rules, which served an
unfinished apply again and cleared the senders in a reset of both domains as
well. Other faults check them: ``test_rst_n_before_the_apply_finished`` a
sequencer that starts only on a new request, and
``test_both_resets_clear_everything`` the last two faults.

Twenty-three more faults check the tests in ``DetectorLimits`` and the
checks of the ``detect``, ``flat`` and ``freq`` runs. For a run check the
named test is the generator for that run alone, which must stop with that
check's message. Some of these faults break the model as the RTL could be
broken (a threshold with bit 6 set, ``int_clear`` that leaves the detector's
arming to its usual rule, ``int_clear`` that arms the detector as in release
1.1, a frequency average that the clear takes from the word instead of
FREQ_INIT, a post-reset load that switches to the shadows of a waiting
APPLY). Others take the stimulus away from the case (FREQ_INIT 0x3FFFFF
instead of 0x7FFFFF, a zero stretch of 60,000 pairs, an APPLY placed after
the load, the second excursion of ``freq`` placed before the re-arm or at
half its size). Five more put back the integrator of release 1.2 and break
the lock that the integrator reads: no hold, the lock after the last update
always, the lock before it always, no back-to-back case in the top, and a
reset that keeps the older lock. The first also stops the generator for
``reset_core`` at the STATUS read after the first restart. In all, 66 faults
give 91 named failures, and the last run
caught every one (2 min 27 s).

Not done
--------

* The model is compared with the RTL only through the bench vectors. The
  sign-off run above covers the top. The tile vectors did not change, and the
  tile's own function sign-off (``--out build/fx/tile``) passed again.
  Earlier, ``signoff run signoff/cpr_top.toml
  --only bench`` passed the 11 top runs of that time on the RTL with the
  revised reset rules. The same command on the RTL before that change, with
  the vectors of that time, failed ``reset_core`` at cycle 6,819 and
  ``reset_apb`` at cycle 7,000. Each is shortly after the switch of an APPLY
  that the earlier rules serve twice (``reset_core``) or drop
  (``reset_apb``). These two failures were not traced further. The other
  nine top runs changed only in their APB scripts, through the later
  power-on release, and pass on both.
* The release of ``int_clear`` and the pull-in after a core reset have no
  bench runs of their own. The bench takes at most 12 runs and holds 12, so
  they are the second part of ``freq`` and the second part of
  ``reset_core``.
* The pull-in figures come from the model, on four seeds and twenty starting
  phases. The bench checks two starts, with 16 tiles only. The starts that
  run away on release 1.2's model were found on these seeds and are not a
  rate.
* The reach from FREQ_INIT 0 was measured on two seeds of 20,000 pairs, at
  five offsets. A loss of lock at an offset beyond that reach, with FREQ_INIT
  away from it, was not run: the loop would not lock again.
* Carrier excursions faster than those of the ``stress`` run (+90°, -90°
  and +90° over 2,000, 2,000 and 1,500 pairs) drop lock, and the held loop
  then falls behind the carrier. A script not kept in the repository ran them
  on four seeds at 42, 36 and 33 dB: the true count was 1 to 3 in every run
  (release 1.2's model: 0 to 3), and the detector counted 0 to 2. They lie
  far beyond the frequency step that the specification allows the detector
  ("Slip detector", time constants), and were not examined further.
* The true count cannot follow the second part of ``freq``. The recovered
  phase turns by pi/2 at every pair there, so no quadrant holds for 1,024
  updates, and its count of 0 says nothing. The run checks the detector's
  count and SLIP_COUNT only.
* The blind time after a release was measured in the closed loop at one word
  and one seed (the ``freq`` run). The figures with FREQ_INIT away from the
  word come from the detector alone, on a loop locked at a constant word.
* The lock limit was checked on seeds 1 to 8 of both reference runs only.
  The longest bad stretch in them is 54 pairs, against the limit of 128.
* ``N_TILES`` other than 16 and ``CTRL.enable`` 0 are modelled but not
  covered by a bench run.
* Survivors 14 and 16 were judged from the RTL, on two proved properties of
  the sequencer and a differential simulation. They were not proved whole.
  Survivor 7 was proved on the compare alone, not on ``cpr_slip`` or the
  top. The sign-off tool's own proof did not finish for
  any of the three. The bench has no test with ``scan_en`` high.
* The ``detect`` checks name the cases, not the mutants. A change of the
  sequencer's steps can move the post-reset arrival that matters, and the
  run then needs its two arrivals checked again against the mutant report.
* The vectors still avoid reading at the end of busy, at a snapshot load,
  and STATUS or SLIP_COUNT within 250 ``clk`` cycles of a change, also after
  a core reset. The bench therefore does not check those answers, and only
  the unit tests above hold the model to them.
* A write whose access phase is the first cycle of an APB reset, and the
  snapshot data in the first cycle of a core reset, are modelled as the RTL
  has them but are not reached by any test or vector. With the bench's edge
  times the core reset never starts in the cycle of a snapshot load.
