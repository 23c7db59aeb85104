Interface
=========

This page specifies what is seen at the ports of ``cpr_top`` and at its
registers, fully enough to verify the block from outside. Formats, the
register map and the pipeline are in the specification (sections
"Arithmetic conventions", "Register map" and "Pipeline and latency"); this
page adds the behaviour at the ports and the outcome wherever two requests can
meet on one address or resource.

Symbol stream
-------------

``s_axis`` has no TREADY. A pair is sampled at every rising edge of ``clk``
and enters the pipeline when ``s_axis_tvalid`` is high, the block is ready
(STATUS.ready) and CTRL.enable of the pair's setting is set. Other pairs are
discarded without a trace. Symbol order within TDATA is symbol 0 in
``[27:0]``, then symbol 1.

``m_axis`` carries one pair for each accepted pair, in order, after the first
eight accepted pairs since the last core reset. A pair leaves in the cycle in
which the pair eight accepted pairs later reaches the output stage, so the
output follows the input's valid pattern and the last eight pairs of a burst
stay inside until more input arrives. ``m_axis_tdata`` is zero in every cycle
where ``m_axis_tvalid`` is low, and during core reset.

============================================  ===========================================
event                                          outcome at ``m_axis``
============================================  ===========================================
continuous input                               one pair every cycle (2 symbols per cycle)
idle input cycles                              idle output cycles, the same pattern 13
                                               cycles and eight accepted pairs later
``rst_n`` falls                                outputs go to zero from the second rising
                                               edge after it; pairs in flight are lost
``rst_n`` rises                                no pair is accepted until STATUS.ready;
                                               the first eight accepted pairs give no
                                               output
``presetn`` alone                              no effect on the stream
APPLY                                          pairs captured from cycle ``C`` on use the
                                               new setting everywhere; earlier pairs the
                                               old one
============================================  ===========================================

APB
---

APB3 with zero wait states in the normal case. ``PRDATA`` and ``PSLVERR`` are
registered at the edge that ends the setup phase, so a read returns the state
at that edge. A write takes effect at the edge that ends its access phase.

====================================================  ====================================================
requests that meet                                     outcome
====================================================  ====================================================
APPLY written while the previous apply is busy         PREADY low until busy clears; then the new
                                                       apply starts with the shadows of that moment
shadow register written while an apply is busy         PREADY low until busy clears, then the write
                                                       lands; the apply in flight never sees it
APPLY with no input pairs arriving                     completes: the switch is tied to a clock cycle,
                                                       not to a valid pair
two APPLYs with no input                               both complete; the second waits for the first
SLIP_COUNT written while a clear is in flight          PREADY low until the first clear has completed
slip counted in the cycle the clear arrives            the clear wins: the count reads 0
SLIP_COUNT read after its clearing write               the count from before the clear until a snapshot
                                                       taken after the clear has loaded, at most 9
                                                       ``pclk`` cycles after the write completes
STATUS or SLIP_COUNT read while a snapshot changes     the snapshot held at the setup edge: the old or
                                                       the new one, each consistent in itself
``rst_n`` asserted during an apply in flight           an apply the core had not finished is served
                                                       again after the post-reset load; busy clears
shadow register written while ``rst_n`` holds an      PREADY low until the core reset has ended and the
apply pending                                          apply has been served after the post-reset load,
                                                       however long ``rst_n`` is held
``presetn`` asserted during an apply in flight         the apply completes with the shadows it was
                                                       issued with; the shadows then reset; PREADY
                                                       stays low until then
``presetn`` during a slip-count clear in flight        the clear completes
access while ``pclk`` logic is still in reset          PREADY low until the reset synchroniser releases
                                                       and no apply is busy
APPLY, STATUS or SLIP_COUNT in core reset             PSLVERR (STATUS returns 0x4); nothing changes;
                                                       a core reset that STATUS bit 2 misses
                                                       (specification, "Resets") is not refused
APPLY just before the core-in-reset flag rises        the request stands and is served after the reset
====================================================  ====================================================

Register writes are in program order. The order of writes between two APPLYs
is free: only the shadow values at the APPLY matter.

Configuration after reset
-------------------------

After a core reset the core runs with the reset value of every register until
the next APPLY, whatever the shadows hold. Software that needs its own
settings after a core reset waits for STATUS.ready (or for STATUS to stop
answering PSLVERR) and writes APPLY. After ``presetn`` alone the shadows read
their reset values while the core keeps the last applied setting.

Frequency acquisition
---------------------

While ``CTRL.int_clear`` is applied, every loop update loads the integrator
with ``FREQ_INIT * 256`` and sets the slip detector's tracker to the recovered
phase. An APPLY with the bit clear releases it (specification, "Slip
detector"). The integrator is also held at ``FREQ_INIT * 256`` while
STATUS.lock is clear, with or without ``int_clear`` (specification, "Phase error and
loop filter"). After a core reset or a loss of lock the loop therefore pulls
in the phase alone and takes up the frequency offset once STATUS.lock is set.
From ``FREQ_INIT`` 0 it reaches offsets of about 2.5e-5 cycles per symbol with
16 tiles and 1.5e-5 with 12. A larger offset needs ``FREQ_INIT`` near it for
as long as the loop runs, since every loss of lock returns the integrator to
``FREQ_INIT``.

=========================================  =============================================
event                                      outcome at SLIP_COUNT
=========================================  =============================================
updates while ``int_clear`` is applied     no count
release of ``int_clear``, at any           no count; the slip detector stays disarmed
frequency word away from pi per pair       until its difference is back within pi/8
and any ``FREQ_INIT``
slip before the detector has re-armed      not counted
slip after the detector has re-armed       counted once
pull-in after a core reset or a loss of    may count; software clears SLIP_COUNT once
lock, until STATUS.lock is set             STATUS.lock is set
=========================================  =============================================

With ``FREQ_INIT`` equal to the loop's frequency word ``w``, the detector
re-arms about ``2**A * ln(|w| / (pi/8))`` pairs after the release, with
``A = SLIP_CFG[4:0]``, and at once for ``|w| < pi/8``. At pi/2 per pair and
the default A of 12 that is 5,679 pairs. A ``FREQ_INIT`` more than
``1/(16 * 2**A)`` cycles per pair away from the word can keep the detector
blind much longer, or make it count slips that did not happen.

Integration
-----------

The block has two clocks. ``clk`` enters at the south-west corner pin and
``pclk`` on the north edge. Both resets are asserted asynchronously and
released synchronously inside the block; they may be released in either order.
``scan_en`` and ``test_mode`` are static and low in functional operation.
