Gate simulation 1: the workload on the whole block in gates
===========================================================

Run gatesim-1 took the bench's ``workload`` run through the routed netlists of
the release build signoff-4: the top's ``final.v`` with all 16 tiles from the
tile's ``final.v``. That is 30,495 top cells and 16 times 15,114 tile cells,
272,319 in all, with 52,908 flops. Sign-off's gate simulation runs the top's
netlist with the tiles as RTL, so until now no run had shown the slip
count of the workload on the tiles' gates. Everything ran in Poppy on four
threads.

Command, on the build's netlists::

    make gatesim-workload TOP_NETLIST_LAST=build/top/final.v TILE_NETLIST=build/tile/final.v

First try
---------

The first try used the chain flush's cell models as they stand
(``scan_flush.py cells``) and failed at once, from every start tried
(unknown, ``-initreg random:1``, and ``-initreg 0 --x-initial 0``)::

    run workload: 30000 cycles, 8 script lines, 0 candidate latencies
    ERROR cycle 3: m_axis unknown, tvalid x tdata xxxxxxxxxxxxxx
    BENCH FAIL cycle 3: m_axis unknown, tvalid x tdata xxxxxxxxxxxxxx

Cause
-----

The flush models give every flop output a delay of 1 ns, which guards the
100 MHz shift against the zero-delay clock tree. At the core period of
0.941 ns, that delay is longer than a cycle. A flop's new value then shows
only after the next edge, so every flop-to-flop stage gains a cycle. A probe
of the core reset path from the unknown start showed this:

==========================================  ==================  ==================
event                                       1 ns flop delay     10 ps flop delay
==========================================  ==================  ==================
``u_rst_sync_core.release_stages`` cleared  1.0 ns              0.01 ns
``u_rst_sync_core.rst`` high                2.4 ns (edge 1)     0.48 ns (edge 0)
``u_out.m_axis_tvalid`` low                 4.3 ns (edge 3)     1.42 ns (edge 1)
check of cycle 3                            3.76 ns: unknown    3.76 ns: 0
==========================================  ==================  ==================

The 4.3 ns is worked out from the edges, since the failing run stopped at
3.76 ns. Its D input was still unknown at edge 2 (2.35 ns).

The netlist, its ties, clock gates and ports were not at fault. With the
same netlists, a shorter delay passed.

Fix
---

``scan_flush.py cells`` takes ``--flop-delay`` (1 ns unless given, so the
flush is unchanged), and ``make gatesim-workload`` writes its models with
10 ps. A trial with no flop delay also passed from the unknown start, so
the 10 ps works as a guard and not as a fix that the netlists need.

Results
-------

=========  ==========  =====  =================  ======
start      result      slips  symbols per cycle  time
=========  ==========  =====  =================  ======
unknown    BENCH PASS  0      2.0                3.0 s
random 1   BENCH PASS  0      2.0                4.8 s
random 2   BENCH PASS  0      2.0                4.6 s
random 3   BENCH PASS  0      2.0                4.1 s
all ones   BENCH PASS  0      2.0                4.3 s
=========  ==========  =====  =================  ======

The whole target took 22 s. Each log ends::

    FIGURE cycle_slips 0
    FIGURE symbols_per_cycle 2.0000
    BENCH PASS

Seen to fail
------------

=============================================  ==============================================
bad input                                      result
=============================================  ==============================================
tile netlist, XOR2 ``_21665_`` changed to      all five starts FAIL at cycle 171: "m_axis
XNOR2                                          expected tvalid 1 tdata ff58e40f58f9b6, got
                                               tvalid 1 tdata ff58e40f57f9b4"; make exit 2
top netlist, XOR2 ``_26998_`` changed to       unknown and random 1 FAIL at cycle 171: "got
XNOR2                                          tvalid 1 tdata ff2de3ef58f9b6"; make exit 2
=============================================  ==============================================

A period of 1.5 ns in place of 0.941 ns (``GATESIM_PERIOD_NS=1.5``) passed.
The cells have no delay, so the result does not depend on the period. A
wrong period is therefore not a useful bad input for this check.

Not checked
-----------

- Timing. The cells are zero delay with no SDF, so the run checks function
  alone. Setup and hold belong to sign-off and flat timing.
- The other eleven bench runs on the whole block in gates.
- A two-state run in Verilator.
- ``make signoff`` and ``make test`` do not run the target.
