Scan test and netlist equivalence
=================================

Both levels have full scan with muxed-D flops (SDFH), swapped in after the
floorplan and stitched by location after global placement (specification,
Test). SDFH has only an inverted output (QN), so every flop on a chain
inverts. The project's own netlist checks trace the chains, list the flops
that no chain holds, shift a pattern through every chain in simulation, and
prove each level's last netlist equal to its RTL.

Scan ports and chains
---------------------

============  ===================================  ==========================================
level         ports                                chains
============  ===================================  ==========================================
``cpr_tile``  ``scan_en``, ``scan_in[2:0]``,       3 on ``clk``
              ``scan_out[2:0]``
``cpr_top``   ``scan_en``, ``test_mode``,          ``3*N_TILES`` tile chains, 3 on ``clk``,
              ``scan_in[51:0]``,                   1 on ``pclk`` (52 with 16 tiles)
              ``scan_out[51:0]``
============  ===================================  ==========================================

At the top, ``scan_in[3t+c]`` feeds chain ``c`` of ``u_tile[t]`` and comes
back on ``scan_out[3t+c]``. Only port buffers stand between the top's ports
and the tile pins. The top's own chains take the last four ports.

The lengths below were traced through the netlists from each ``scan_in`` to
its ``scan_out`` (run verify-1), not read from the flow's log. They agree
with the chain lists that the stitch stages write.

=========================  =========  ======  ===============  =============
chain                      clock      flops   output           last flop
=========================  =========  ======  ===============  =============
tile 0, 1, 2               ``clk``    1,022   not inverted     delay line
top 0 to 47 (tile chains)  ``clk``    1,022   not inverted     delay line
top 48                     ``clk``    1,097   inverted         ``u_reduce``
top 49                     ``clk``    1,097   inverted         ``switch_delay``
top 50                     ``clk``    1,095   inverted         ``u_reduce``
top 51                     ``pclk``   541     inverted         ``u_apb``
=========================  =========  ======  ===============  =============

A chain's output is its input delayed by the chain length, inverted when the
length is odd. With 16 tiles the block holds 52,886 scan flops on 52 chains,
the longest 1,097 flops, within the 2,000 of the specification. Clock gates
(13 in the tile, 60 in the top) are not flops; their test enable is
``scan_en``.

Unscanned flops
---------------

The tile has none: all 3,066 flops are on its chains. The top has 20.

=============================================================  ======  =====================================================
flops                                                          count   reason
=============================================================  ======  =====================================================
``u_cdc.u_sync_*.first_stage``                                 7       synchroniser first stage: a scan mux would put logic
                                                                       in front of it
``u_cdc.u_sync_*.second_stage``                                7       synchroniser second stage: the synchronisers' flops
                                                                       stay plain (specification, Test)
``u_rst_sync_core.release_stages[1:0]``,                       4       asynchronous reset: the kit has no scan flop with one
``u_rst_sync_apb.release_stages[1:0]``
``u_rst_sync_core.rst``, ``u_rst_sync_apb.rst``                2       the domain's reset flop in ``cpr_rst_sync``;
                                                                       ``test_mode`` feeds it from the reset port
=============================================================  ======  =====================================================

The seven synchronisers are ``apply_req``, ``apply_ack``, ``clear_req``,
``clear_ack``, ``core_reset``, ``snapshot_req`` and ``snapshot_ack``. No chain
ends on a synchroniser's first stage. The check fails on any flop off the
chains without a reason in this table.

Chain flush
-----------

``make scan-flush-tile`` and ``make scan-flush-top`` run the test on the last
netlist of each level (``TILE_NETLIST``, ``TOP_NETLIST_LAST``). At the top the
tiles are simulated from the tile's own netlist, so the tile chains are
flushed end to end through the top's ports.

``scripts/scan_flush.py`` traces every chain through buffers and inverters,
counts its flops and inversions, checks that it ends on its own
``scan_out``, on one clock and not on a synchroniser's first stage, and lists
the unscanned flops. It then writes a random pattern for every chain, long
enough for the longest chain plus 96 cycles, and the expected output of each
chain cycle by cycle. It also builds the simulation models from the kit's
Verilog models, one set for each threshold flavour.

``tb/scan_flush_tb.sv`` holds ``scan_en`` and ``test_mode`` high, runs both
clocks at the 100 MHz of shift, and starts with every flop unknown. After
each shift it checks, for each chain:

- the output is unknown until the pattern's first bit has passed every flop
  of the chain, so a chain shorter than traced is caught;
- from then on the output equals the pattern, delayed and inverted as traced.

The cells are zero delay, with specify blocks off. The kit's flop outputs
carry a delay of 1 ns in the generated models, so that the zero-delay clock
tree and the clock gates cannot race the flops. A trial without that delay
also passed on the routed tile.

Results of run verify-1:

=======================================  ===================================  ======
netlist                                  result                               time
=======================================  ===================================  ======
tile, placed                             3 chains pass, 1,118 shifts          1 s
tile, routed                             3 chains pass, 1,118 shifts          1 s
top, placed (two databases), 16 routed   52 chains pass, 1,193 shifts         4 s
tiles linked
=======================================  ===================================  ======

The test was seen to fail. In a copy of the placed tile netlist, flop 500 of
chain 1 was given the scan input of flop 499, so that one flop dropped out.
The simulation failed on that chain alone: "output known after 1021 shifts, 1
known early, 43 mismatches". The trace of the same copy failed too (a link
that reaches two flops, 523 flops off the chains). In a copy of the top
netlist the same cut in chain 51 failed that chain (540 shifts, 345
mismatches). A copy of the top netlist whose last flop of chain 48 was renamed
as a synchroniser first stage failed the chain-end check.

Equivalence
-----------

``make equivalence-tile`` and ``make equivalence-top`` prove each level's last
netlist equal to its RTL. The synthesis is run again with its inner stages
written out, and the netlist of that run is compared byte for byte with the
flow's, so the stages guide the proof of the flow's netlist. The reference is
the RTL without ``scan_out``; the netlist copy loses ``scan_out`` as well.
``scan_en`` is held at 0, ``test_mode`` is left free. Registers are matched
freely (mode replace). The top lists both clocks, so glitches and crossings
are not judged there; they are left to sign-off. The tiles are compared at
their pins, as the cell of the tile's Liberty view. Tap, fill and decap cells
are dropped.

==========================================  ======================  =======
netlist against RTL                         result                  time
==========================================  ======================  =======
tile, placed                                equivalent              9 s
tile, routed                                equivalent              9 s
top, placed, two databases                  equivalent              32, 37 s
==========================================  ======================  =======

The check was seen to fail. One XOR gate of the placed tile netlist, changed
to XNOR, gave "not equivalent" at ``res_wsum[11]`` in 29 s. The placed
top, proved against the RTL after a later change to the reset synchroniser
and the APB, gave "not equivalent" at ``pready`` after 6 minutes, as it
should, because its netlist predates the change. One XOR gate of the placed
top changed to XNOR gave no answer (exit 2) after 14 minutes. Only exit 0
passes, so the target failed, but a fault deep in the top can take most of the
budget of 30 minutes. Without the stages as hints, the good top had no answer
after 4 minutes.

Workload on the gates
---------------------

``make gatesim-workload`` runs the bench's ``workload`` run (30,000 cycles
at the core period of 0.941 ns, which it reads from ``design.json``) on the
whole block in gates: the top's last netlist (``TOP_NETLIST_LAST``) with all
16 tiles from the tile's netlist (``TILE_NETLIST``). On the release netlists
that is 272,319 cells and 52,908 flops. Sign-off's own gate simulation takes
the tiles as RTL, so this run is the one behind the slip target on the
routed netlists.

Poppy runs it in four states with the chain flush's cell models, except that
each flop output moves 10 ps after its edge
(``scan_flush.py cells --flop-delay 0.01``). The run is repeated from five
starts of every flop and clock-gate latch: unknown, three random seeds
(``-initreg random:1`` to ``random:3``) and all ones. A start passes when
the simulator exits 0, the bench's last line is BENCH PASS, and the slip
figure (``FIGURE cycle_slips``) reads 0. The bench compares every output
cycle with the model from cycle 3 on, while the core is still held in reset,
so no output is judged before the reset has acted.
``build/verify/gatesim/summary.txt`` gets one line for each start.

The flush models delay flop outputs by 1 ns, which is longer than the core
period. With that delay, every flop-to-flop stage loses a cycle. The reset
reached the output flops two edges late, and the first checked cycle saw
``m_axis`` unknown (run gatesim-1). A delay of 10 ps is far inside the
period, and it still keeps the zero-delay clock trees from racing the
flops. A trial with no delay at all also passed from the unknown start.

Results of run gatesim-1, on the netlists of the release build signoff-4:

===========  ==========  =====  =================  ======
start        result      slips  symbols per cycle  time
===========  ==========  =====  =================  ======
unknown      BENCH PASS  0      2.0                3.0 s
random 1     BENCH PASS  0      2.0                4.8 s
random 2     BENCH PASS  0      2.0                4.6 s
random 3     BENCH PASS  0      2.0                4.1 s
all ones     BENCH PASS  0      2.0                4.3 s
===========  ==========  =====  =================  ======

The target took 22 s, models included. The symbol rate is the bench's
window from cycle 2,000 to 29,900.

The check was seen to fail. A copy of the tile netlist in which one XOR2
(``_21665_``) was changed to XNOR2 failed every start at cycle 171
("m_axis expected tvalid 1 tdata ff58e40f58f9b6, got tvalid 1 tdata
ff58e40f57f9b4"). The same change to ``_26998_`` of the top netlist failed
at cycle 171 as well, in other bits.

The int_clear release on the gates
----------------------------------

``make gatesim-clear-release`` runs the bench's ``freq`` run in the same way,
on the same netlists and from the same five starts. The second part of that
run releases ``int_clear`` at pi/2 per pair above the carrier's offset, reads
SLIP_COUNT 0 after the release, and reads 1 after an excursion that follows
the detector's re-arm (reference model notes, "Slips"). A start passes when
the simulator exits 0 and the bench's last line is BENCH PASS. The bench
compares every SLIP_COUNT read and every output cycle with the model.
``build/verify/gatesim_clear_release/summary.txt`` gets one line for each
start.

The bench is read before the cell models in this target. The models set a
timescale of 1ns/10ps, which carries over to the files read after them. A
bench read after them loses the 0.5 ps that keeps the ``clk`` and ``pclk``
edges apart, and an APPLY can then cross a cycle later than in the model.
In that order the netlists of release 1.1 failed the ``freq`` vectors of
release 1.1 at cycle 2,547, the first output after the first release of
``int_clear``, and so did the RTL simulated with the same cell models. With
the bench read first, the netlists pass the ``freq``, ``detect`` and ``apply``
vectors of release 1.1 from the unknown start. ``make gatesim-workload`` reads the bench last. Its
run applies nothing while the stream runs.

Results on the netlists of release 1.1 (``build/base-1.1/src/build``, which
``make base-1.1`` rebuilt equal to the release build), with
``TOP_NETLIST_LAST``, ``TILE_NETLIST`` and ``VERIFY`` pointing at copies of
them:

===========  ======  ===============================================  ======
start        result  first error                                      time
===========  ======  ===============================================  ======
unknown      FAIL    apb.hex line 17 (SLIP_COUNT, ``pclk`` 1,599):    3.3 s
                     PRDATA expected 0, got 1
random 1     FAIL    the same                                         3.9 s
random 2     FAIL    the same                                         3.8 s
random 3     FAIL    the same                                         3.8 s
all ones     FAIL    the same                                         3.4 s
===========  ======  ===============================================  ======

These netlists still arm the detector at the clear, so the release counts a
slip, as the RTL of release 1.1 does in the bench. On the routed netlists of
releases 1.2 and 1.3 every start passes (part gatesim of ``make signoff``,
signoff-9 and signoff-10).

Not done
--------

- The top has no clock tree or routing yet, so its flush and proof ran on
  the placed netlist only. The top flow writes no Verilog netlist yet: for
  verify-1 it was written from the placed database (``6_place.odb``).
- The flush checks shift alone: no capture cycle, no timing, no at-speed
  test, and no fault coverage. Hold in shift mode is for sign-off.
- The top's tile chains were flushed through the routed tile netlist. The
  top was placed with the views of the tile then current, which may differ
  from that netlist.
- The bench vectors follow the RTL of release 1.3, in which the integrator
  is held while the loop is out of lock. The RTL of release 1.2 fails 11 of
  the 12 runs with them, at the first output after the loop updates differ
  (``workload`` at cycle 238). In signoff-10 both targets ran on the routed
  netlists of 1.3 (the whole block, 16 tiles in gates): ``workload`` and the
  ``freq`` run pass from all five starts, 0 slips and 2.0 symbols per cycle.
- The workload on the gates is a zero-delay run with no SDF, so it checks
  function alone. It also passed at a period of 1.5 ns, so it gives no
  evidence about speed. Timing is left to sign-off and flat timing. The
  other ten bench runs were not run on the whole block in gates, and
  ``make signoff`` runs neither target.
- Every flop output moves 10 ps after its edge in the gate runs, while the
  model lets a ``clk`` flop see a ``pclk`` flop's new value from 0.5 ps after
  its edge. A crossing whose two edges fall within 10 ps would land a cycle
  later than in the model. The ``freq``, ``detect`` and ``apply`` vectors of
  release 1.1 pass on the netlists of release 1.1 from the unknown start, so
  none of their crossings meets that case. The second part of the new
  ``freq`` run has not run to its end on the netlists of a release.
