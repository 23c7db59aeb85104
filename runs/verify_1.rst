Netlist checks 1: scan flush, unscanned flops and equivalence
=============================================================

Run verify-1 took the project's own netlist checks through their first
netlists: the placed and routed tile of tile-place-1's flow (``place.v`` and
``final.v`` under ``build/tile``) and two placed top databases
(``6_place.odb`` of the top flow, written out as Verilog, since the top flow
writes no netlist yet). Everything ran on four threads under ``build/verify``.

Commands::

    make -o build/tile/final.v -o build/tile/final.odb scan-flush-tile equivalence-tile
    make -o build/tile/place.v -o build/tile/place.odb TILE_NETLIST=build/tile/place.v \
        VERIFY=build/verify/tile_place scan-flush-tile equivalence-tile
    make -o build/tile/final.v -o build/tile/final.odb \
        TOP_NETLIST_LAST=build/verify/top/6_place.v scan-flush-top equivalence-top

The ``-o`` options keep make from rebuilding the tile while the tile flow was
being changed.

Chains traced
-------------

The trace agrees with the chain lists that the stitch stages write::

    scan_flush: macro cpr_tile: chains 0: 1022, 1: 1022, 2: 1022
    scan_flush: chain 48: 1097 flops, 1097 inversions, clock clk, ends at scan_out[48]
    scan_flush: chain 49: 1097 flops, 1097 inversions, clock clk, ends at scan_out[49]
    scan_flush: chain 50: 1095 flops, 1095 inversions, clock clk, ends at scan_out[50]
    scan_flush: chain 51: 541 flops, 541 inversions, clock pclk, ends at scan_out[51]
    scan_flush: 3850 flops, 3830 on 52 chains, 20 unscanned; 1193 shift cycles

Chains 0 to 47 of the top are the tile chains, ``scan_in[3t+c]`` to chain
``c`` of ``u_tile[t]``, 1,022 flops each; this was checked for all 48. The
tile has no unscanned flop. The top's 20 are the synchronisers' and reset
synchronisers' flops, each with its reason in "Scan test and netlist equivalence".

Flush
-----

=====================================  ======  =====  ===========  ====
netlist                                chains  pass   shifts       time
=====================================  ======  =====  ===========  ====
tile placed (``place.v``)              3       3      1,118        1 s
tile routed (``final.v``)              3       3      1,118        1 s
top placed, database of 23:18          52      52     1,193        4 s
top placed, database of 23:34          52      52     1,193        4 s
=====================================  ======  =====  ===========  ====

Each top run linked the routed tile netlist into all 16 tiles.

Equivalence
-----------

=====================================  ==============  ======
netlist against RTL                    verdict         time
=====================================  ==============  ======
tile placed                            equivalent      9 s
tile routed                            equivalent      9 s
top placed, database of 23:18          equivalent      32 s
top placed, database of 23:34          equivalent      37 s
top placed, RTL changed after it       not equivalent  6 min
=====================================  ==============  ======

The synthesis run for the stages gave a netlist identical to the flow's at
both levels. The last row ran after the reset synchroniser, APB and
configuration RTL had changed in the working tree (a ``hold`` input on
``cpr_rst_sync``) while the top netlist predated the change; it failed at
``pready``, as it should. A first top job read the tile as the box of the
reference and could not read the stages ("cpr_tile is defined nowhere"); it
had no answer after 4 minutes and was stopped. Reading the tile's Liberty
view instead let the stages be read, and the proof took 32 s.

Seen to fail
------------

=================================================  ===============================================
bad input                                          result
=================================================  ===============================================
tile netlist, flop 500 of chain 1 fed from         simulation: chain 1 FAIL, "output known after
flop 498, so one flop drops out                    1021 shifts, 1 known early, 43 mismatches";
                                                   trace: a link that reaches two flops
top netlist, the same cut in chain 51              chain 51 FAIL, 540 shifts, 345 mismatches
top netlist, last flop of chain 48 renamed as a    "chain 48: ends on the synchroniser first
synchroniser first stage                           stage"
tile netlist, one XOR2 changed to XNOR2            not equivalent at ``res_wsum[11]``, 29 s
top netlist, one XOR2 (``_24976_``) changed to     no answer (exit 2) after 14 min 27 s, so the
XNOR2                                              check fails; with both resets named, still
                                                   none after 5 min 46 s (stopped)
=================================================  ===============================================

Not checked
-----------

The top's equivalence job claims the stronger form, from any power-up. Naming
both resets (``reset_cycles`` 8) also proved the good top, in 28 s, but
weakens the claim and did not find the planted fault sooner, so the job keeps
no reset.

The top has no clock tree or routing yet. The flush covers shift only, with
zero-delay cells. A flush trial without the flops' 1 ns model delay also
passed on the routed tile, so the delay is a guard, not a fix that this
netlist needed.
