Tile's own checks: each seen to fail
====================================

The project's own scripts for cells, threshold mix, utilization and the
floorplan and scan targets passed on tile-place-1. Each was then run once on a
damaged copy of its input, made from ``build/tile/place.def``, and failed
(exit 1) as it should.

==============================  ==========================================  ===================================
script                          bad input                                   result
==============================  ==========================================  ===================================
``vt_mix.py``                   every LVT cell renamed to its SLVT twin     SLVT 100.0 %, FAIL at both lines
``cell_count.py``               DEF without its COMPONENTS section          "has no COMPONENTS section"
``cell_count.py``               limit file with ``cells = 10000``           "FAIL: over the limit of 10000"
``utilization.py``              the placed DEF held to a 58 % start          "59.99 % is not within 0.5 of 58.0 %"
``tile_check.py``               clock pin moved to x = 0, one SI link cut   4 checks fail (below)
``stamp.py``                    a missing input file                        "stamp input ... is missing"
==============================  ==========================================  ===================================

The damaged tile DEF gave::

    FAIL  signal pins on the east edge: 279 pins, 1 elsewhere, 0 unplaced ['clk']
    FAIL  chain 2 traced: 0 links after 766 flops
    FAIL  every scan flop on one chain: 2810 of 3066 scan flops
    FAIL  chains as the chain list says: listed [1022, 1022, 1022], traced [1022, 1022, 766]
    tile_check: 4 of the checks failed

The clock pin's check at the middle of the edge still passed, since only its x
was moved; the edge check caught it.

On the real tile-place-1 results the same scripts give: 14,268 cells within
the limit of 52,000; SLVT 9.7 % against 32 %; starting utilization 57.80 %
(scan-swapped netlist, within 0.5 of 58 %); all 15 floorplan and scan checks
pass.

Checks of the routed tile's abstract
------------------------------------

Two checks were added with tile-route-1 and each was seen to fail once.

==============================  ==============================================  =================================
check                           bad input                                       result
==============================  ==============================================  =================================
``lef_pin_check.py``            LEF with ``cfg_apply`` moved to x = 30 um,      3 of 4 checks fail (below)
                                ``cfg_cos[0]`` 14 nm off its track and a VDD
                                strap on M4
``lef_pin_check.py``            LEF with ``cfg_apply`` half a track from        2 of 4 checks fail
                                ``clk``
``flow/tile/pin_reach.tcl``     the tile placed at 10.0 um, off the 0.048 um    DRT-0073 on 25 pins, exit 1
                                track grid
==============================  ==============================================  =================================

The first damaged LEF gave::

    FAIL  279 signal pins on M4 at the east edge ['cfg_apply']
    FAIL  signal pins on the 0.048 um tracks of M4 ['cfg_cos[0]']
    FAIL  2 supply pins on M5 alone ['VDD']

On the real abstract of tile-route-1 all four checks pass, and the pin reach
test routes all 279 pins with no router violation and no wiring fault.
