Indravati-CPR specification
===========================

Indravati-CPR is the carrier-recovery block of a cable demodulator. It takes
equalized 1024- or 4096-QAM symbols, two per ``clk`` cycle, and removes
residual phase noise in two stages. A second-order decision-directed PLL at the
top derotates each input pair with an NCO. The derotated pair is broadcast to
``N_TILES`` identical tiles, which run a blind phase search over ``2*N_TILES``
test phases in a narrow window around the PLL phase. A reduction at the centre
picks, per symbol, the test phase with the least 32-symbol window distance,
sends that phase's rotated symbol to the output, and turns the two winning
offsets of the pair into the PLL's phase error.

The test-phase and window structure follows "Low complexity blind carrier phase
recovery for probabilistically shaped QAM" (section 1 of the reference
deliverable on digital signal processing for wideband optical networks). The
phase-noise stimulus is the Wiener model of "Cycle-slip-less low complexity
phase recovery algorithm for coherent optical receivers" (its opening
discussion of laser phase noise).

Every figure below is normative. The Python model (``model/``) implements this
document bit for bit and cycle for cycle, and the benches compare the RTL with
it.

Targets
-------

============================  ==========================================================
item                          target
============================  ==========================================================
core clock ``clk``            1.0625 GHz (941 ps) at SS, 0.63 V, 100 C; hold met at FF
APB clock ``pclk``            100 MHz, asynchronous to ``clk``
uncertainty                   28 ps setup, 8 ps hold, both clocks
input delay                   376 ps (``s_axis_*``), 5.0 ns (APB)
output delay                  470 ps (``m_axis_*``), 5.0 ns (APB)
modes                         ``func``; ``shift`` (scan shift, both clocks at 100 MHz)
throughput                    2 symbols per ``clk`` cycle, sustained
loop latency                  at most 20 cycles (planned 15)
tile                          square, 58 % starting utilization, M1 to M5
top                           M1 to M7 signals, M8 and M9 power, channels at most 12 um
outline                       rectangle, aspect ratio at most 1.2:1
clock tree                    skew at most 100 ps across the hierarchy, insertion at most 590 ps
Vt mix                        SLVT at most 32 % of cells, LVT unrestricted
static IR drop                at most 3 % per rail (2 % top grid, 1 % inside the tile)
cycle slips                   zero over the sustained workload at the reference level
size                          about 434,000 placed cells (estimate); tile about 26,000, top about 18,000
============================  ==========================================================

Parameters
----------

``N_TILES`` is 12 to 16 (plan 16). ``N_PH = 2*N_TILES`` is the number of test
phases. Tile ``t`` holds test phases ``2t`` (phase 0 of the tile) and ``2t+1``
(phase 1). Scan chains: ``TILE_CHAINS = 3`` per tile and ``TOP_CHAINS = 4`` at
the top (three on ``clk``, one on ``pclk``), so the top has
``SCAN_CHAINS = 3*N_TILES + 4`` scan inputs and outputs.

Arithmetic conventions
----------------------

All data are two's complement. Two operators are used throughout.

* ``rnd(x, s)`` rounds half up and divides by ``2**s``:
  ``(x + 2**(s-1)) >> s`` with an arithmetic shift, and ``rnd(x, 0) = x``.
* ``sat_w(x)`` saturates to a ``w``-bit signed range
  ``[-2**(w-1), 2**(w-1)-1]``; ``usat_w`` to ``[0, 2**w - 1]``.

Every rounding is ``rnd`` and every narrowing of a value that can overflow is
``sat``, unless the text says the value is modular (phases).

Phases
~~~~~~

The NCO phase is 24 bits, unsigned modular, with ``2**24`` equal to 2 pi. Offsets
are 12-bit two's complement in units of 2 pi / 4096 (0.088 degrees). An offset
``o`` is the NCO phase ``o * 2**12``.

Sine and cosine table
~~~~~~~~~~~~~~~~~~~~~

``cpr_sincos`` maps a 12-bit phase address ``a`` (0 to 4095) to 12-bit
``cos(a)`` and ``sin(a)``. It is a quarter-wave table. With

``T[k] = min(2047, floor(sin(2*pi*k/4096) * 2048 + 0.5))`` for ``k = 0..1024``,
``q = a >> 10`` and ``r = a & 1023``:

=====  ================  ================
q      sin(a)            cos(a)
=====  ================  ================
0      ``T[r]``          ``T[1024-r]``
1      ``T[1024-r]``     ``-T[r]``
2      ``-T[r]``         ``-T[1024-r]``
3      ``-T[1024-r]``    ``T[r]``
=====  ================  ================

So +1.0 is 2047 and -1.0 is -2047. No entry is -2048. The NCO addresses the
table with the top 12 bits of its phase (truncation).

Rotation
~~~~~~~~

Every rotation, by the NCO phase or by a test-phase offset, multiplies by
``e^(-j*phase)``. With ``c = cos(a)`` and ``s = sin(a)`` from the table:

* ``I' = sat_14(rnd(I*c + Q*s, 11))``
* ``Q' = sat_14(rnd(Q*c - I*s, 11))``

A positive residual phase therefore gives a positive winning offset and a
positive NCO correction. The phase error is ``+o`` and the recovered phase is
the NCO phase plus ``o``.

Symbols
~~~~~~~

TDATA carries two symbols. Symbol 0 (the earlier) is ``[27:0]`` with I in
``[13:0]`` and Q in ``[27:14]``; symbol 1 is ``[55:28]`` with the same layout.
Components are 14-bit two's complement.

Slicer and distance
~~~~~~~~~~~~~~~~~~~

For each component ``x`` of a rotated symbol:

* 4096-QAM: ``p = clamp(floor(x/128)*128 + 64, -4032, 4032)``, ``e = sat_7(x - p)``.
* 1024-QAM: ``p = clamp(floor(x/256)*256 + 128, -3968, 3968)``, ``e = sat_7(rnd(x - p, 1))``.

The distance is ``d = eI*eI + eQ*eQ``, at most 8192 (14 bits unsigned).

Window
~~~~~~

Symbols are numbered in arrival order over valid pairs only: pair ``n`` holds
symbols ``2n`` (symbol 0) and ``2n+1`` (symbol 1). For each test phase the
window of symbol ``k`` is the exact sum ``W(k) = d(k-15) + ... + d(k+16)`` of
32 distances (19 bits unsigned). Distances of symbols before the last reset
count as zero. The value sent to the reduction is ``usat_16(rnd(W, 3))``.

When pair ``n`` arrives, the windows of the two symbols of pair ``n-8`` are
complete: symbol ``j`` of pair ``n-8`` has the window that ends with symbol
``j`` of pair ``n``. These two symbols are the delayed pair that the tile sends
out with the window sums.

Test phases
~~~~~~~~~~~

Test phases are numbered outward from the centre. The default offset of phase
``p`` is 0 for ``p = 0``, ``-(p+1)`` for odd ``p`` and ``+p`` for even
``p > 0``: 0, -2, +2, -4, +4, and so on to ``-2*N_TILES`` at ``p = N_PH-1``.
Offsets are programmable (``OFFSET[p]``).

Reduction
~~~~~~~~~

For each symbol slot ``j`` of a delayed pair the reduction takes the index
``p`` with the least rounded window sum; ties go to the lowest index. The
output symbol in slot ``j`` is the rotated symbol of test phase ``p``. The
winning offset ``o_j`` is ``OFFSET[p]`` from the centre's active table.

Phase error and loop filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``unwrap(o) = ((o + 512) mod 1024) - 512`` maps an offset into one quadrant
(-pi/4 to pi/4), because the constellation repeats every pi/2. For each
delayed pair that reaches the loop (a loop update):

* ``e = unwrap(o_0) + unwrap(o_1)`` (12 bits signed)
* ``e_loop = 0`` if ``CTRL.hold`` else ``e``
* ``prop = e_loop * KP`` and ``iprod = e_loop * KI`` (``KP`` and ``KI`` unsigned 16 bits)
* ``integ = FREQ_INIT * 256`` if ``CTRL.int_clear`` is set or the lock flag is
  clear, else ``sat_32(integ + iprod)`` (``FREQ_INIT`` is 24-bit signed,
  ``integ`` 32-bit signed with 8 fraction bits)
* ``fw = (rnd(integ, 8) + prop) mod 2**24``, using the new ``integ``
* ``nco = (nco + fw) mod 2**24``

The integrator's next value is formed in cycle 13 of its pair, with the lock
flag (section "Lock detector") as it stands then. The flag takes an update in
cycle 15, with the NCO, so the integrator sees it after the previous update,
or after the one before that when the previous pair was captured in the cycle
just before.

The effective gains are ``KP / 2048`` and ``KI / 2**19`` in NCO phase per unit
of phase error. The defaults (``KP`` 40, ``KI`` 48) are set from the model's
closed-loop runs at the reference level.

The hold keeps the loop first order while it is out of lock. During a
pull-in from beyond the test-phase window the phase error is clipped at the
window's edge, and an integrator fed with it can run the loop to a false
frequency, at which the error averages to zero over each quadrant that it
slips. Held, the integrator takes up a frequency offset only once the loop is
locked. Until then the proportional path holds the NCO advance ``w`` that the
offset needs with a pair error ``e = (w - FREQ_INIT) / KP``. Each winning
offset, about ``e / 2``, must stay within the inner half of the window, so
``|w - FREQ_INIT|`` must stay well below ``2 * N_TILES * KP`` NCO units per
pair (1,280, or 3.8e-5 cycles per symbol, with 16 tiles and the default
``KP``). From ``FREQ_INIT`` 0 the model locked at offsets up to 2.5e-5 cycles
per symbol with 16 tiles and 1.5e-5 with 12 (reference model notes, "Loop
checks"). Larger offsets need ``FREQ_INIT`` near the offset for as long as
the loop runs, because every loss of lock returns the integrator to it.

Pipeline and latency
--------------------

Cycle 0 is the ``clk`` cycle in which ``cpr_in`` holds the pair that it sampled
at the rising edge that starts cycle 0 (the pair "captured at cycle 0").
Every stage moves every cycle and carries a valid bit; registers with state
(window sums, delay lines, integrator, NCO, detectors) change only when the
valid bit of their stage is set.

=====  ============================================================  ========
cycle  stage                                                         unit
=====  ============================================================  ========
0      input register                                                cpr_in
1      derotation products                                           cpr_derot
2      derotation sums, round, saturate; broadcast register          cpr_derot, cpr_bcast
3      tile input register                                           tile
4      rotation products (carry-save)                                tile_rot
5      rotation sums, round, saturate                                tile_rot
6      slice and error                                               tile_slice
7      squared distance                                              tile_slice
8      window sums updated; tile output register                     tile_wsum, tile_dly
9      tree levels 1 and 2 (row nodes)                               cpr_reduce
10     tree levels 3 and 4                                           cpr_reduce
11     tree level 5; winning offsets registered                      cpr_reduce
12     pair error and unwrap                                         cpr_perr
13     gain products                                                 cpr_loop
14     integrator and frequency word                                 cpr_loop
15     NCO phase register holds the update                           cpr_nco
=====  ============================================================  ========

The pair captured at cycle ``c`` is derotated with the table output of the NCO
phase held in cycle ``c-1`` (the sine/cosine register sits between them). So
the pair captured at cycle 16 is the first derotated with the estimate of the
window whose newest pair was captured at cycle 0. The loop latency, counted as
the requirements do (from the newest symbol registered at the input to the NCO
phase that includes the estimate), is 15 cycles. With fewer than 16 tiles the
tree keeps the same stages.

The tile sees the derotated pair at its ``sym_in_*`` pins in cycle 2 and
drives ``res_*`` from its output registers in cycle 8 (six cycles pin to pin).
``m_axis_*`` is driven from the ``cpr_out`` register in cycle 13 with the pair
selected from the tile outputs of cycle 8.

A tile result is valid (``res_valid``) when the pair at its input was valid
and a pair was stored eight valid pairs earlier since the last reset. After a
reset the first eight valid pairs therefore give no output and no loop update;
the output pairs then follow the input pairs, eight valid pairs behind.
``m_axis_tdata`` is zero in every cycle where ``m_axis_tvalid`` is low. The
tile's ``res_wsum`` and ``res_sym`` load only with ``res_valid`` and hold
otherwise; reset clears them.

Loop updates happen in the cycles where the valid bit of the winning offsets
reaches the loop. Idle input cycles move nothing but the valid bits.

Control
-------

Register map
~~~~~~~~~~~~

APB3, 32-bit data, 12-bit byte address. Registers are word aligned. ``RW``
registers are shadows in the ``pclk`` domain; they take effect only at the
next APPLY and read back as written. Unused bits read 0.

=========  ===========  ====  ============  =================================================
address    name         type  reset         fields
=========  ===========  ====  ============  =================================================
0x000      ID           RO    0x435052NN    ``NN`` is ``N_TILES``
0x004      CTRL         RW    0x00000003    [0] enable, [1] qam4096 (1: 4096, 0: 1024),
                                            [2] hold, [3] int_clear
0x008      KP           RW    0x00000028    [15:0] proportional gain
0x00C      KI           RW    0x00000030    [15:0] integral gain
0x010      FREQ_INIT    RW    0x00000000    [23:0] signed frequency, NCO units per pair
0x014      LOCK_CFG     RW    0x18000400    [15:0] pairs, [31:16] sum threshold
0x018      SLIP_CFG     RW    0x0000100C    [4:0] tracker phase shift A, [12:8] frequency shift B
0x01C      APPLY        WO    -             any write requests an apply; a read returns [0] busy
0x020      STATUS       RO    0x00000000    [0] ready, [1] lock, [2] core in reset
0x024      SLIP_COUNT   RO    0x00000000    [15:0] slips, saturating; any write clears
0x100+4p   OFFSET[p]    RW    see above     [11:0] offset of test phase ``p``, ``p < N_PH``
=========  ===========  ====  ============  =================================================

Errors. ``PSLVERR`` is set, with ``PRDATA`` 0, for an unmapped or unaligned
address, an ``OFFSET`` index at or above ``N_PH``, and a write to ID or
STATUS. While the core is in reset (``STATUS`` bit 2), accesses to APPLY,
STATUS and SLIP_COUNT answer ``PSLVERR``; such a STATUS read returns
``PRDATA = 0x4``. An erroring write changes nothing.

Timing at the port. ``PRDATA`` and ``PSLVERR`` are registered at the rising
edge that ends the setup phase, from the state at that edge. A write takes
effect at the edge that ends the access phase with ``PREADY`` high.
``PREADY`` is high in the access phase except in these cases, where it stays
low until the cause clears:

* the ``pclk`` domain is still in reset (``presetn`` released but not yet
  through its synchroniser, or an apply still busy, see "APB reset alone"),
* a write to APPLY or to a shadow register while an apply is in flight
  (``APPLY`` busy), so the shadows never change while the core copies them,
* a write to SLIP_COUNT while the previous clear is in flight (its request or
  the synchronised acknowledge is set, as for APPLY busy).

Reads never wait, apart from the first case. An access that errors never
waits. While ``PREADY`` is low, ``PRDATA`` and ``PSLVERR`` are registered again
at every edge, so a waiting access answers from the state at its last edge (a
write that waits on busy ends with ``PSLVERR`` if the core enters reset
meanwhile).

Apply
~~~~~

An APPLY write sets a request flag ``apply_req`` (``pclk``). The core sees it
through a two-flop synchroniser. The handshake has four phases: the core copies
the shadows and switches, then sets ``apply_ack``; ``pclk`` sees the
acknowledge and clears the request; the core sees the request low and clears
the acknowledge. APPLY is busy while ``apply_req`` or the synchronised
acknowledge is set. The shadows are the held data of a qualified crossing.

Let ``R`` be the first ``clk`` cycle in which the synchroniser's second flop
holds the request (the second rising edge of ``clk`` after the ``pclk`` edge
that set it). Every setting switches for pairs captured at cycle
``C = R + N_PH + 8`` and later, whether or not a pair is valid in that cycle.
Earlier pairs finish under the old setting through the whole pipeline: the
tiles' offsets and QAM mode, the centre's offset table, the loop gains and
modes, and the detector settings follow the pair. A result follows its newest
pair: the windows that end with the pair captured at cycle ``c`` are reduced,
and feed the loop and the detectors, with the settings in force at ``c``. The
delayed symbols keep the rotation of their own capture cycle. ``cpr_cfg``
reaches this by loading the tiles' shadow copies over ``cfg_*`` (one test
phase per cycle) and then raising ``cfg_apply`` at the tile pins in cycle
``C + 1``. A tile rotates the pair at its ``sym_in_*`` pins in cycle ``X + 1``
and later with the setting applied at its pins in cycle ``X``. The
acknowledge is set at the rising edge that starts cycle ``C + 2``.

Resets
~~~~~~

``rst_n`` (core) and ``presetn`` (APB) are asserted asynchronously and released
through two-flop synchronisers in their own domain, each followed by one plain
flop. Every synchronous reset and every clock-gate enable is taken from that
flop, so reset assertion is also timed to the clock. ``test_mode`` bypasses
the synchronisers. Only the synchronisers' flops have an asynchronous reset.
The tile's ``rst_n`` is synchronous and comes from the top.

Core reset. The core is in reset from the first rising edge of ``clk`` after
``rst_n`` falls (cycle ``Q0``); registers clear at the edge that starts cycle
``Q0 + 1``, so ``m_axis_*`` is zero from that cycle. Let ``Q`` be the first
cycle in which the plain flop shows the reset released (the third rising edge
after ``rst_n`` rises). The core then loads the default offsets into every
tile as for an apply with ``R = Q``, and accepts input pairs captured at
``C = Q + N_PH + 8`` and later (``STATUS.ready``). After a core reset alone
the core runs with the reset values of every setting until the next APPLY.
A request that is pending across a core reset is served after the post-reset
load, with ``R = Q + N_PH + 10`` (the first idle cycle). STATUS.ready reads 1
from cycle ``C`` of the post-reset load.

A core reset alone may have any width. A pulse on ``rst_n`` that holds ``n``
rising edges of ``clk`` (``n = 0`` for one between two edges) sets the plain
flop for ``n + 2`` cycles, so ``Q = Q0 + n + 2``, and clears the core as
above. The tiles take the reset one register after the plain flop and clear
two edges after the centre; the reduction's first valid bit also stays in
reset while that register is set, so no result from before the reset
reaches the output or the loop.

Handshake flops. Each four-phase handshake has one sending flop on each side:
the apply request and the slip-count clear request on ``pclk``, their
acknowledges on ``clk``; the snapshot request on ``clk`` and its acknowledge
on ``pclk``. A sending flop is never cleared by its own domain's reset alone.
It clears only while both domains are in reset: a ``clk`` sender while the
core reset is active and the APB reset, synchronised into ``clk`` by two
flops, is active; a ``pclk`` sender while the APB reset is active and the
core-in-reset flag is set. Otherwise it keeps following its handshake through
a reset of its own domain. At power-on both resets must be asserted together
for at least four ``pclk`` cycles; every flop is then defined when the
resets release. A write whose access phase ends in the first cycle of an APB
reset completes on the bus and writes nothing.

Core reset alone. The ``clk`` side of every handshake keeps running. An apply
that the core had not finished is served again after the post-reset load (the
shadows are still held); an acknowledge already set completes its four phases.
The snapshot request keeps its data held until its acknowledge returns, and
during the reset the core sends the reset values of the status.

APB reset alone. ``presetn`` resets every ``pclk`` register but the sending
flops and the shadows. The APB domain stays in reset (``PREADY`` low) after
the synchroniser releases, until no apply is busy. The shadows take their
reset values in the first cycle of the APB reset in which no apply is busy,
so an apply in flight always completes with the shadows it was issued with,
and the core never copies shadows that are changing. A slip-count clear in
flight also completes. ``presetn`` does not touch the core or the symbol
stream.

Neither reset alone therefore makes or loses an event, and busy always
clears. A core-in-reset flag, the core's reset synchronised into ``pclk``,
drives STATUS bit 2 and the errors above.

The flag samples the plain flop with two ``pclk`` flops, so it sees a core
reset only if a rising edge of ``pclk`` falls in its ``n + 2`` cycles. It
always does when ``rst_n`` is low for nine ``clk`` periods (8,469 ps) or
more, which holds nine edges and gives eleven cycles, longer than a ``pclk``
cycle; a shorter core reset can pass unseen. STATUS bit 2 then never reads
1, APPLY, STATUS and SLIP_COUNT are not refused, and the ``pclk`` copy of the
status is not cleared: STATUS and SLIP_COUNT show ready, lock and the count
from before the reset until a snapshot taken since it began has loaded, at
most 89 ns (nine ``pclk`` cycles) after ``rst_n`` falls. An APPLY written then is
served as any request that meets a core reset.

Status and slip-count clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core continually sends ``{slip count, lock, ready}`` to ``pclk`` as a held
snapshot with a four-phase handshake. A write to SLIP_COUNT sends a clear
request to the core with a four-phase handshake; the count clears when the
core sees it. A clear in the same cycle as a counted slip wins: the count
reads 0 and that slip is not counted. Snapshots and clears are independent; a STATUS or SLIP_COUNT read
returns the snapshot held at the edge that ends its setup phase. That snapshot
is the core's state of at most 9 ``pclk`` cycles earlier, so a SLIP_COUNT read
right after a clearing write can still return the count from before the
clear. The copy is refreshed every 6 ``pclk`` cycles and loads 2 to 3
``pclk`` cycles after the core takes the snapshot, and the first snapshot
with the cleared count loads 4 to 9 ``pclk`` edges after the edge that
completed the write (model test ``SnapshotAge``: oldest answer 8.81 ``pclk``
cycles over an idle run of 120,000 ``clk`` cycles with 660 writes). A read
whose setup phase ends at that load or before returns the old count.

Lock detector
~~~~~~~~~~~~~

At each loop update a pair is good when ``|unwrap(o_0)|`` and ``|unwrap(o_1)|``
are at most ``N_TILES`` (the inner half of the default window) and both winning
rounded sums are at most ``LOCK_CFG[31:16]``. A run counter (16 bits,
saturating) counts consecutive good pairs and clears on a bad one; a miss
counter (8 bits, saturating) counts consecutive bad pairs and clears on a good
one. After each update, ``lock`` is set when the run is at least
``LOCK_CFG[15:0]``, or when lock was set and the miss count is below 128.
Stretches of bad pairs follow the carrier's phase noise: at the reference
level the phase search carries up to 2 degrees of residual for up to 54 pairs
(model runs named in the model's notes) while the recovered phase stays
within half a degree. 128 consecutive bad pairs (eight windows) is therefore a
loss of lock and not noise. The sum threshold keeps lock
low for zero or railed input, where every window sum is the same and large
(262,144 exact, 32,768 rounded, for zero input) while a locked 4096-QAM window
at 42 dB is about 23,000 exact.

Pull-in. After a core reset the loop locked from every carrier phase tried.
The model restarted the reference stimulus at 5 to 45 degrees from the NCO's
0, either sign, on four seeds. All 80 starts locked, within 1,143 to 24,983
pairs with 16 tiles and 1,202 to 54,381 pairs with 12, and then tracked
30,000 pairs with no lock drop and no count (reference model notes, "Loop
checks"). The pull-in is slow from beyond the window, because the error is
clipped at the window's edge and the integrator is held.

Slip detector
~~~~~~~~~~~~~

A tracker follows the recovered phase ``phr = (nco + e * 2**11) mod 2**24``,
where ``nco`` is the NCO phase before the update's addition. The tracker has
a phase ``th`` (24 bits) and a slow frequency average ``fa`` (32-bit signed,
8 fraction bits). It is advanced by ``fa``, never by the word ``fw`` that the
NCO adds, so a slip moves the recovered phase away from it. At each update,
with ``A = SLIP_CFG[4:0]`` and ``B = SLIP_CFG[12:8]``:

1. ``d = signed_24(phr - th)``.
2. If ``CTRL.int_clear``: ``th = phr``, ``fa = FREQ_INIT * 256``, the detector
   disarms; stop.
3. If armed and ``|d| > 2**21`` (pi/4): the count adds one (saturating at
   65,535), ``th`` moves by ``2**22`` (pi/2) toward ``phr``, the detector
   disarms, and ``d`` is taken again from the moved ``th``. Otherwise, if
   disarmed and ``|d| < 2**20`` (pi/8), the detector re-arms.
4. ``th = (th + rnd(fa, 8) + rnd(d, A)) mod 2**24``.
5. ``fa = sat_32(fa + rnd(signed_24(fw) * 256 - fa, B))``.

A core reset clears the NCO, the integrator, the lock counters and flag, the
slip count, ``th`` and ``fa``, and arms the detector.

Time constants. The phase correction has a time constant of ``2**A`` pairs and
the frequency average ``2**B`` pairs. A slip that moves the recovered phase by
pi/2 over ``T`` pairs reaches a tracker lag of pi/4 when
``(2**A / T) * (1 - exp(-T / 2**A)) > 0.5``, that is ``T < 1.59 * 2**A``; with
``A = 12`` every slip faster than 6,500 pairs is counted. A step of ``df``
cycles per pair in the frequency that the loop follows gives a lag of at most
``2*pi*df*2**A`` while ``fa`` catches up, which must stay below pi/8 (so that
the detector neither counts nor stays disarmed): ``df < 1/(16 * 2**A)``, that is
``1.5e-5`` cycles per pair for ``A = 12``. The reference frequency offset
(1e-6 cycles per symbol, 2e-6 per pair) is well inside. Larger offsets are
acquired with ``CTRL.int_clear`` and ``FREQ_INIT`` near the offset, which also
aligns the tracker. ``B`` (16) keeps ``fa`` much slower than any slip, so a
slip driven by the integrator is also counted.

Pull-in. The detector also runs while the loop pulls in after a core reset or
a loss of lock, and a pull-in that moves the recovered phase past pi/4 of the
tracker is counted. None of the model's 160 restarts after a core reset
counted, but only the count of a locked loop means a slip, so software clears
SLIP_COUNT once STATUS.lock is set. Out of lock, the NCO advances by
``FREQ_INIT`` and the proportional term alone, and the detector, which follows
the recovered phase, does not see the carrier move away from the loop.

Release of ``CTRL.int_clear``. Step 2 sets ``th`` without the advance by
``fa``, so the first update after the release sees about the NCO's whole
advance as its difference: ``d_0 = signed_24(fw)``, with ``fw`` of the last
update with the clear. The clear leaves the detector disarmed, so the release
counts no slip at any frequency word or ``FREQ_INIT``. The detector re-arms by
the rule of step 3 and counts no slip, real or not, until then. With
``FREQ_INIT`` equal to the word ``w`` at which the loop runs, ``fa = w * 256``
and the difference decays as ``d_n = d_0 * (1 - 2**-A)**n``. The detector
re-arms at the first update with ``|d| < 2**20`` (pi/8), about
``2**A * ln(|d_0| / 2**20)`` pairs after the release, or at once when
``|d_0| < 2**20``. The pairs from the release to the update that re-arms the
detector are (model test ``DetectorLimits.test_blind_time_after_a_release``,
a loop locked at ``w``):

==================  ==========  ==========  ==========
``w`` per pair      ``A = 8``   ``A = 10``  ``A = 12``
==================  ==========  ==========  ==========
3pi/8 (0x300000)                            4,501
pi/2 (0x400000)     356         1,420       5,679
3pi/4 (0x600000)                            7,340
==================  ==========  ==========  ==========

At pi/2 per pair and ``A = 12`` that is 5,679 pairs, 5.3 us with a pair in
every 941 ps cycle. The second part of the top bench's ``freq`` run releases
the clear in the closed loop, with an offset of 1e-4 cycles per pair and
``FREQ_INIT`` 0x4006AF (pi/2 per pair above 1.02 times the offset). There the
detector re-arms 5,296 pairs after the release, earlier, because
``FREQ_INIT`` stands 33 NCO units per pair above the loop's word (below).

With ``FREQ_INIT`` away from the word, ``FREQ_INIT = w + dw``, ``fa`` moves from
``(w + dw) * 256`` to ``w * 256`` with the time constant ``2**B`` (step 5), and

``d_n = d_0 * a**n - dw * (b**n - a**n) / (2**-A - 2**-B)``, with
``a = 1 - 2**-A`` and ``b = 1 - 2**-B``.

The mismatch acts as a frequency step of ``-dw`` at the release (time
constants above). Its lag grows toward ``-dw * 2**A`` and then decays with
``2**B``. Within ``|dw| < 2**20 / 2**A`` (256 NCO units, 1.5e-5 cycles, per
pair for ``A = 12``) that lag stays within pi/8 and nothing is counted. A
``dw`` of the sign of ``d_0`` takes ``d`` through zero, so the detector re-arms
earlier than with ``dw = 0``. A ``dw`` of the other sign re-arms it later. If
that lag is beyond pi/8, the detector stays blind until ``fa`` has converged,
at least ``2**B * ln(|dw| * 2**A / 2**20)`` pairs. ``fa`` stops within 128
units per pair of the word, where its correction rounds to zero, so the
measured time is longer. A large ``dw`` of the sign of ``d_0`` re-arms the
detector while the lag still grows, and the lag can then pass pi/4 and count
slips that did not happen. Model figures
(``DetectorLimits.test_freq_init_away_from_the_word``, ``w`` = pi/2 per pair,
``A = 12``, ``B = 16``):

=================  ==================================================
``dw`` per pair    detector after the release
=================  ==================================================
+240               re-armed after 3,877 pairs, no count
-240               re-armed after 11,595 pairs, no count
-480               re-armed after 49,153 pairs (45,426 by the bound
                   above), no count
+1,024             re-armed after 1,946 pairs, then counts a slip at
                   pair 6,058
=================  ==================================================

``FREQ_INIT`` must therefore lie within ``1/(16 * 2**A)`` cycles per pair of the
offset that the loop will follow, the same bound as for a frequency step.
The loop's word must also stay more than the largest proportional term from
pi per pair (0x800000). That term is ``KP`` times the largest ``|e|``, which
is twice the largest ``|unwrap(OFFSET[p])|``: ``4 * N_TILES * KP`` NCO units
with the default offsets (2,560 with 16 tiles and ``KP`` 40), and at most
``1024 * KP`` with any offset table. Nearer, ``fw`` can change sign in step 5
from update to update, ``fa`` then averages toward zero, and the detector
counts slips that did not happen.

Model test ``WordNearPiPerPair`` shows the case: the 4096-QAM reference of
seed 1 with a carrier offset of 4e-5 cycles per pair, ``A = 10``, and
``int_clear`` with ``FREQ_INIT`` 0x80029F for the first 2,000 pairs. That
word stands pi per pair above the offset, which the constellation does not
see, and so 671 units above pi per pair. Over 30,000 pairs the loop stays
locked with no true slip, ``signed_24(fw)`` is positive in 1,537 of the
27,920 updates after the release, and the detector counts 1,024 slips (1,011
with seed 2). At 1.55e-4 cycles per pair and ``FREQ_INIT`` 0x800A29, 2,601
units above pi per pair, ``fw`` keeps its sign and nothing is counted.

Interfaces
----------

Top ports
~~~~~~~~~

================================  =====  ==========================================  ===========
port                              dir    meaning                                     edge
================================  =====  ==========================================  ===========
``clk``                           in     core clock, 941 ps                          SW corner
``rst_n``                         in     core reset, asynchronous assertion          south
``s_axis_tdata[55:0]``            in     input pair                                  west
``s_axis_tvalid``                 in     input pair valid (no TREADY)                west
``m_axis_tdata[55:0]``            out    output pair, zero when not valid            east
``m_axis_tvalid``                 out    output pair valid                           east
``pclk``                          in     APB clock, 10 ns                            north
``presetn``                       in     APB reset, asynchronous assertion           north
``psel penable pwrite``           in     APB3 control                                north
``paddr[11:0] pwdata[31:0]``      in     APB3 address and write data                 north
``prdata[31:0]``                  out    APB3 read data                              north
``pready pslverr``                out    APB3 ready and error                        north
``scan_en``                       in     scan shift enable (static in ``func``)      south
``test_mode``                     in     reset bypass (static, 0 in ``func``)        south
``scan_in[SCAN_CHAINS-1:0]``      in     scan chain inputs                           south
``scan_out[SCAN_CHAINS-1:0]``     out    scan chain outputs                          south
================================  =====  ==========================================  ===========

Scan outputs are tied low in the RTL; the flow stitches the chains.

Tile ports
~~~~~~~~~~

All functional tile inputs (``rst_n`` and ``tile_id`` too) are captured in
flops at the tile edge and all outputs leave from flops. ``scan_en`` is static
and goes straight to the clock gates' test enables. The edge registers are
not clock-gated, so that ``sym_in_valid`` never drives a gate enable directly.
A pair at the pins while the captured ``rst_n`` is low is dropped. When
``cfg_wr`` and ``cfg_apply`` meet in one cycle, the apply copies the shadow as
it was before that write. ``cfg_qam`` has no shadow and is taken only with
``cfg_apply``.

=====================  =====  ======================================================
port                   dir    meaning
=====================  =====  ======================================================
``clk``                in     core clock
``rst_n``              in     synchronous reset from the top
``scan_en``            in     scan shift enable
``scan_in[2:0]``       in     scan inputs
``scan_out[2:0]``      out    scan outputs (tied low in the RTL)
``tile_id[3:0]``       in     strap, tied at the top
``sym_in_valid``       in     derotated pair valid
``sym_in_data[55:0]``  in     derotated pair
``cfg_wr``             in     write one test phase's shadow copy
``cfg_tile[3:0]``      in     tile addressed by ``cfg_wr``
``cfg_phase``          in     test phase within the tile (0 or 1)
``cfg_cos[11:0]``      in     cosine of the offset
``cfg_sin[11:0]``      in     sine of the offset
``cfg_apply``          in     shadow copies and ``cfg_qam`` become active
``cfg_qam``            in     1 for 4096-QAM, 0 for 1024-QAM, taken with ``cfg_apply``
``res_valid``          out    results valid
``res_wsum[63:0]``     out    rounded window sums, 16 bits each
``res_sym[111:0]``     out    rotated delayed symbols, 28 bits each
=====================  =====  ======================================================

``res_wsum`` holds four 16-bit fields and ``res_sym`` four 28-bit fields, in
the order (from the least significant) phase 0 symbol 0, phase 0 symbol 1,
phase 1 symbol 0, phase 1 symbol 1. Reset sets both active and shadow copies
to offset 0 (cos 2047, sin 0) and the mode to 4096-QAM. A write takes effect at
the tile when ``cfg_tile`` equals ``tile_id``; ``cfg_apply`` is for every tile.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

``cpr_sincos``: ``clk``, ``phase[11:0]`` in, ``cos[11:0]`` and ``sin[11:0]``
out, registered (one cycle). Used by ``cpr_nco`` and ``cpr_cfg``.

``cpr_cg``: ``clk``, ``en``, ``test_en`` in, ``gclk`` out; the kit's
integrated clock gate behind a wrapper.

``cpr_rst_sync``: ``clk``, ``rst_n`` (port), ``test_mode`` and ``hold`` in;
``rst`` (active high, from the plain flop) out. ``hold`` keeps ``rst`` set
after release (the APB reset while an apply is busy; tied low for the core).

The settings that ``cpr_cfg`` hands to the datapath each switch when the pair
captured at cycle ``C`` reaches the unit that uses them.

Verification
------------

Reference stimulus: 4096-QAM at 42 dB SNR and 1024-QAM at 36 dB, uniform
symbols, Wiener phase noise with a combined linewidth-symbol-time product of
1e-7 (increment variance ``2*pi*1e-7`` per symbol), frequency offset 1e-6
cycles per symbol. The model counts true slips against its known carrier: a
change of quadrant of carrier phase minus recovered phase that holds for 1,024
pairs.

The benches run the bench clocks from one time base with a precision of
100 fs, so that ``clk`` and ``pclk`` edges never coincide and the model can
place every crossing exactly: ``clk`` rises at ``470 + 941*k`` ps and ``pclk``
at ``5000.5 + 10000*m`` ps.

Timing budgets
--------------

The SDC is in ps and fF. Port delays count from the mean clock arrival at the
registers (``at_mean_arrival``). Derates are 5 % early and late on cells and
nets. SS (0.63 V, 100 C) is the setup corner, FF the hold corner and TT the
power corner.

=====================  ==========  ==========  =====================================
ports                  input       output      reason
=====================  ==========  ==========  =====================================
``s_axis_*``           376 ps      -           equalizer
``m_axis_*``           -           470 ps      demapper
APB                    5.0 ns      5.0 ns      APB master on ``pclk``
``scan_*, test_mode``  50 %        50 %        in ``func``, where timed
every port (shift)     5.0 ns      5.0 ns      half of the 10 ns shift period
=====================  ==========  ==========  =====================================

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loads 10 fF.
Crossings between ``clk`` and ``pclk`` and the asynchronous reset inputs are
bounded to one ``clk`` period (941 ps) by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``.

Tile port budgets. Each tile port has a written budget. The tile is signed off
against it alone, and the whole block is timed flat against it again.

==============================================  ==================  ==================================
tile ports                                      budget              what the other side gets
==============================================  ==================  ==================================
inputs (``sym_in_*``, ``cfg_*``, ``rst_n``)     input delay 70 %    the top's broadcast has 659 ps
outputs (``res_*``)                             output delay 80 %   the tile drives within 188 ps, the
                                                                    top has 753 ps for the wire and
                                                                    two tree levels
``scan_in``                                     input delay 75 %    the top's chain end has 706 ps; it
                                                                    has no register of its own there
``scan_out``                                    output delay 80 %   as the other outputs
``scan_en``, ``tile_id``                        none                static in both modes
==============================================  ==================  ==================================

In ``shift`` the period is 10 ns and the same shares hold (7,000 ps in,
8,000 ps out; ``scan_in`` 7,500 ps). The hold side counts from the tile's mean
register clock: the tile's outputs may change from it on, plus the hold
uncertainty, and its inputs must hold to it.

Measured on the release build (run signoff-4, every figure as in signoff-3;
the tile side from the tile's own placement in the flat timing, the top side
and flat at SS for setup and FF for hold; worst over all 16 tiles and every
bit, ps):

=========  ======  ========  =========  ========  ========  =========  ========  ==========
ports      mode    budget    setup top  setup     setup     hold top   hold      hold flat
                                        tile      flat                 tile
=========  ======  ========  =========  ========  ========  =========  ========  ==========
sym_in_*   func    in 659    114.5      68.3      220.5     33.4       25.4      65.5
cfg_*      func    in 659    125.8      68.1      217.5     34.2       25.1      67.6
rst_n      func    in 659    205.9      102.0     340.0     40.7       26.8      69.4
scan_in    func    in 706    22.6       17.1      73.0      17.1       6.9       37.8
res_valid  func    out 753   459.9      35.6      496.7     44.0       14.6      59.8
res_wsum   func    out 753   42.2       24.2      74.6      30.7       8.3       46.7
res_sym    func    out 753   473.8      24.6      506.3     28.7       6.6       44.5
scan_out   func    out 753   92.2       34.6      135.4     17.9       6.3       24.2
all        shift   as above  2,287.6    1,836.2   4,603.0   17.1       6.3       24.2
=========  ======  ========  =========  ========  ========  =========  ========  ==========

Every port meets on both sides. The top's repairs see the tile's real pin
times, which beat the budgets, so the top flow also times every tile pin at
its budget on the setup side, and gives the registers that capture from a tile
output 15 ps more hold margin (signoff-1 missed the top's side of the
``res_sym`` hold budget by 3.3 ps without it). The tile's own sign-off meets
every port (run signoff-4, tile setup +46.9 ps and hold +9.6 ps).

Floorplan
---------

Tile. The tile is square, sized from 58 % utilization of its placed cells with
the scan flops in. All signal pins lie on one edge (the spine edge): the inputs
in the middle, each test phase's outputs in its own half, the clock pin at the
middle. The two test phases flow from the pin edge inward and back. It routes
on M1 to M5 and has its power pins on M5.

Top. Two banks of tiles lie either side of a vertical spine that holds all top
logic. West-bank tiles are placed R0 and east-bank tiles MY, so every tile's
pin edge faces the spine. Outer-column tiles reach the spine over the inner
column on M6 and M7. Plain channels between tiles are at most 12 um and the
die margin is 10 um. The reduction's row nodes sit at the spine edge beside
their row; the last tree levels, ``cpr_perr``, ``cpr_loop``, ``cpr_nco`` and
``cpr_derot`` sit at the centre of the spine, and ``cpr_apb`` and ``cpr_cdc``
at its north end. Input and output cross the banks along the middle horizontal
channel. The spine's width is set by its routing, measured at global route.

With tile side ``T`` and spine width ``S``, every ``N_TILES`` keeps four rows:

=========  =====================  ==============================  ======================  =====================
N_TILES    columns (west + east)  width                           height                  plan (T 80, S 65 um)
=========  =====================  ==============================  ======================  =====================
13 to 16   2 + 2                  ``4T + 2*12 + S + 2*10``        ``4T + 3*12 + 2*10``    429 x 376 um, 1.14:1
12         2 + 1                  ``3T + 12 + S + 2*10``          ``4T + 3*12 + 2*10``    337 x 376 um, 1.12:1
=========  =====================  ==============================  ======================  =====================

The built floorplan has ``T`` 65.61 um (the measured tile) and ``S`` 64.9 um:
371.5 x 319.7 um (1.16:1) with 16 tiles and 295.9 x 319.7 um (1.08:1) with 12
(run top-place-5). The routed top of the release build keeps the 16-tile
outline: 371.52 x 319.68 um (1.162:1), 118,768 um2, the widest plain channel
11.958 um, the spine 64.854 um at its narrowest and die margins of 10.03 to
11.33 um (run signoff-4, floorplan check). The 12-tile floorplan was built
through the power grid only (run top-fp12). With 13 to 15 tiles the empty
slots are at the bank ends. The floorplan script takes ``N_TILES`` and builds
only the chosen one. The measured figures are in the README.

Pins. ``s_axis_*`` on the west edge and ``m_axis_*`` on the east edge, each
centred on the middle channel; APB on the north edge above the spine; ``clk``
at the south-west corner with ``rst_n`` beside it; ``scan_en``,
``test_mode``, ``scan_in*`` and ``scan_out*`` on the south edge.

Port buffers (release 1.1). Every input but the two clock roots drives one
buffer that stands at its pin, fixed and dont_touch, with the net between
them dont_touch too. The buffers are inserted as ``BUFx4_ASAP7_75t_L``, the
driver that the constraints assume outside; release 1.0's global placement,
which the top starts from, had resized many of them, so in signoff-5 they
are 110 ``BUFx2``, 12 ``BUFx3``, 34 ``BUFx4``, 3 ``BUFx6f`` and one
``BUFx10``. The ``s_axis_*`` buffers stand in rows of the west
margin beside the middle channel (x 0 to 8.4 um, y 149.2 to 169.2 um, 73
rows with a tap at either end); the APB, test and reset inputs' buffers in
the spine's and the trunk's rows at the north and south edges. The
project's port check (``make port-reach``) holds each input's cell within
20 um of its pin with a fanout of one at the pin, each clock root's first
stage within 20 um, and each output's driver within 175 um. The outputs
keep their drivers in the spine: their timing models, transitions and
budgets hold there, and rows in the east margin would widen the rows'
extent beyond release 1.0's. In release 1.0 the inputs' buffers stood at the
spine's edge, up to 155 um from the west pins, and the top's timing model,
which lumps the net at a pin onto the parent's driver, was up to 18.8 ps
optimistic in hold on those inputs (run handoff-4).

Placement start (release 1.1). The top is laid out again from release 1.0's
synthesized netlist (its synthesis reads the 1.0 tile's timing view, so the
gates come out as in 1.0) and starts from 1.0's global placement: the global
placement stage makes its netlist and its cells' places those of 1.0's globally
placed top, rebuilt from 1.0's commit (``make base-1.0``), the 2,584 buffers and
1,469 sizes of 1.0's timing-driven placement included. The tile's flow is
1.0's own through its placement stage. Both levels are then legalised, repaired,
clocked and routed again with the spare cells and the port buffers in place.

Clocking
--------

From the corner pin, a buffered trunk runs along the south margin to the foot
of the spine and up the spine, then a balanced tree reaches the tile clock
pins and the spine's own flops. The spine's flops are delayed by the tile's
internal insertion delay so that both levels see one clock.

===============================  ===========  ===============================
insertion delay at SS, derated   budget       measured
===============================  ===========  ===============================
tile tree (measured first)       230 ps       149 ps mean (signoff-5; 148 ps in
                                              signoff-4)
top trunk and distribution       290 ps       308 to 342 ps to the tile pins
                                              (handoff-5; 313 to 350 ps in
                                              handoff-4)
reserve                          70 ps
total, corner pin to register    590 ps       538.2 ps (signoff-5; 525.5 ps in
                                              signoff-4)
skew across the hierarchy        100 ps       62.4 ps at SS, 32.9 ps at FF
                                              (signoff-5; 62.9 and 61.7 ps in
                                              signoff-4)
===============================  ===========  ===============================

The total and the skew are the project's clock report over all 52,356
registers of the block in the release build. The arrivals at the tile clock
pins are late arrivals from the flat timing of the Liberty comparison, with
a 20 ps transition at the corner pin (run handoff-5). The total holds with
51.8 ps to spare (signoff-5). signoff-1 read 535.6 ps, 57.7 ps and 55.7 ps
on its earlier layout, and signoff-4 525.5 ps, 62.9 ps and 61.7 ps. In
signoff-5 the top's own registers span 45.7 ps at SS (492.5 to 538.2 ps)
and the whole block 62.4 ps.

The top's trunk runs on M6 and M7 at double spacing and the least width:
double width is not legal there in this kit (its width table steps from 0.032 to 0.16 um, and
rule M6.W.3 bars even multiples of the least width). The tile's trunk has
double spacing on M4 and M5 for the same reason.

Power
-----

Static drop is at most 3 % per rail from feed point to any cell, split as at
most 2 % in the top grid (to every tile pin and top cell) and at most 1 %
inside the tile; the project's script adds the top's drop at the worst tile
pin to the tile's own drop. The tile grid runs on M1 to M5 with its pins on
M5. The top's mesh runs on M8 and M9 over the whole die, joined to the tiles'
M5 pins and to the spine's rails. The top is fed from bump arrays of 50 um
pitch per rail (VDD and VSS offset by 25 um) on M9, which sign-off takes as
the power sources.

======================  ==========================================================
top grid layer          each rail
======================  ==========================================================
M1, M2                  rails of the rows, 0.018 um, joined along their whole length
M5                      straps of 0.12 um every 5.4 um where there are rows; kept
                        2 um clear of each tile, which routes its own signals on M5
M5 to M8                stacks of 8 rows of cuts (0.60 um pads on M6 and M7, under
                        the deck's 0.64 um) at every crossing of an M8 strap with an
                        M5 strap or a tile's M5 pin: one every 2.7 um along each
M8                      0.6 um every 2.7 um, horizontal
M9                      1.6 um every 5.4 um, vertical, the block's supply pins
======================  ==========================================================

Most of the top's drop at a tile runs along the tile's 0.12 um M5 pins to the
nearest stack, since sign-off's solver draws a tile's current at the middle
of each pin; the stack pitch along a pin sets it. With stacks every 10.8 um
the top read 3.56 % and 3.72 % (top-route-6); every 2.7 um, 1.66 % and
1.88 % (top-ir-3 and the release build signoff-4). With the tile's own
1.00 % and 0.87 % (signoff-4) the sums at the worst tile pins are 2.66 % and
2.75 %, within the 3 % (signoff-4, IR sum). The block draws 220.27 mW at TT,
203.35 mW of it in the sixteen tiles at 12.71 mW each (signoff-4); signoff-1
read 219.95 mW on its earlier layout. The split by layer is in the run record
of top-ir-1 to 3.

Test
----

Every flop but those of the synchronisers (``cpr_sync2``, and in
``cpr_rst_sync`` the two synchronising flops and the plain flop after them)
is a muxed-D scan flop, swapped by the flow
after the floorplan and stitched by location after global placement. Each
tile has three chains, the top three on ``clk`` and one on ``pclk``; no chain
mixes clocks or exceeds 2,000 flops, and none ends on a synchroniser's first
stage. The kit has no scan flop with an asynchronous reset, so the reset
synchronisers' flops stay off the chains and are listed, and ``test_mode``
bypasses them. Clock gates take ``scan_en`` on their test enable.

Release 1.1 keeps release 1.0's chains: the tile's flow is 1.0's through
placement, so its chains are stitched as in 1.0, and the top's four chains
follow the order traced from 1.0's routed top (``flow/top/scan_order.txt``,
``scripts/scan_order.tcl``), on 1.0's global placement. Test patterns of 1.0
therefore still apply. The spare flops (below) are on no chain.

Spare cells
-----------

Release 1.1 adds spare cells to both levels for later metal-only changes.
They come in clusters of one mix, each with its own tie cell
(``flow/spares.tcl``):

=======================  =======  =========  ==========================================================
cell                     count    um2 each   reason
=======================  =======  =========  ==========================================================
``INVx2``                2        0.058      inversions, and the select of a multiplexer
``BUFx2``, ``BUFx4``     1 each   0.073,     a repeater or a hold delay on a changed path
                                  0.102
``NAND2x1``              1        0.087      control and status decode
``NOR2x1``               2        0.087      the most used gate of the tile's logic (2,016 of 15,114)
``AND2x2``, ``OR2x2``    1 each   0.087      enables and status flags
``XOR2x1``, ``XNOR2x1``  1 each   0.175      the slip detector's and status compares
``AO21x1``               1        0.087      a gated term of control logic
``AO22x1``               1        0.131      a 2:1 multiplexer with an inverter (the kit has no mux cell)
``DFFHQNx1``             1        0.292      a state bit or a pipeline stage
``TIELOx1``              1        0.044      ties every spare input of the cluster low
=======================  =======  =========  ==========================================================

A cluster holds 15 cells and 1.633 um2 (14 cells and 1.341 um2 without the
flop).

==========  ========  =====  =======  =============================================
level       clusters  cells  um2      where
==========  ========  =====  =======  =============================================
cpr_tile    12        180    19.6     a 4 by 3 grid over the core, added after the
                                      placement stage (1.2 % of the tile's cells;
                                      0.5 % of its core, beside its 58 % start)
cpr_top     22        328    35.3     20 over the spine's rows, two columns of ten;
                                      2 without a flop in the west port margin
                                      (1.0 % of the top's cells)
==========  ========  =====  =======  =============================================

The gates and tie cells are dont_touch, and so is each cluster's tie net: no
repair sizes, removes or buffers them. The flops are left free, since the tree
builder stops on a dont_touch flop. Every spare input is tied low, the flop's
D and clock pin too, and every output is open. A metal-only change that uses
a spare flop moves its clock pin from the tie net to the nearest leaf net of
the clock branch that its function needs (a clock gate's output, or a leaf
buffer of the ungated branch); one more flop pin on a leaf moves that leaf's
arrival by well under a picosecond. The flops are not on the tree now,
because twelve flops on the tile's root clock net made the tree builder add a
level there, and every register of the tile then saw its clock 15 ps later
(a trial build of 1.1). Where the cells stand is listed in "Hand-off views",
section "Spare cells".

Releases 1.2 and 1.3 use four spares of the top, by one patch of 1.1's
routed top (``eco/1.3/spares.patch``, written by ``scripts/eco_map.py``):

* Release 1.2 (section "Slip detector", step 2) alters the data function of
  ``u_slip.armed``. With ``old D`` that register's data function in 1.1, the
  new one is ``(old D & int_clear's QN) | rst``: one ``AO21x1`` of cluster 12.
* Release 1.3 (section "Resets") gives ``u_reduce.valid_level2`` the data
  function ``old D & tile_rst_n``: one ``AND2x2`` of cluster 2, beside the
  register.
* Release 1.3 (section "Phase error and loop filter") changes the data
  functions of the 56 registers of the integrator and the frequency word in
  one way: each is its old function with the loop's ``int_clear`` replaced by
  ``int_clear | !lock``. One ``AND2x2`` of cluster 15 computes
  ``int_clear's QN & lock`` and takes over the only functional load of that
  QN (the buffer at the root of its tree), and one ``INVx2`` of cluster 17,
  16 um from the lock register, drives ``lock`` from that register's QN over
  the 88 um to it. The scan input that the tree fed now takes the QN itself,
  so the chain still shifts the register.

No spare flop is used, so no clock net changes. The patch routes the touched
nets on M2 to M7: moving a load off a net takes out that net's old branch to
it, which ran on M4. M8, M9, V7 and V8 (the supply grid) and every base layer
are 1.1's. After the patch the top has 302 spares left, the tile all 168;
``scripts/spare_report.py`` lists them per level. The patch leaves no gate
without a load.

Size
----

The plan estimated the tile at 26,000 cells and the top's own logic at
18,000, about 434,000 placed cells with 16 tiles. The trial runs (tile-place-1
and top-place-5) measured 13,336 and 20,626 cells after synthesis and 14,268
and 25,062 placed. The release builds measured (release 1.1: run signoff-5;
release 1.0: run signoff-4; routed counts without taps, from the cell count
check):

===================  ===========  ================  ================
level                synthesis    routed, 1.1       routed, 1.0
===================  ===========  ================  ================
``cpr_tile``         13,355       15,356            15,114
``cpr_top`` own      20,534       31,542            30,495
whole, 16 tiles      234,214      277,238           272,319
===================  ===========  ================  ================

The tile is about half the estimate, because its 16 multiplies are Booth
coded with carry-save products and its window sums are exact running sums
over a delay line, not a 32-term adder. Even 16 tiles, the most the
requirements allow, come nearest to 434,000, so ``N_TILES`` is 16 and the
planned size is corrected to about 277,000 placed cells. Release 1.1 holds
the spare cells (180 a tile, 328 in the top, 3,208 in all, about 1.2 %) and
the top's port buffers and scan-input repeaters; the rest of the growth over
1.0 is repair and hold buffers of the new layout. The design is never padded
or cut to reach a size.
