handoff-1: hand-off views of tile-route-2 and top-route-6
=========================================================

This run built the hand-off views of both levels from the signed-off tile
(tile-route-2, sign-off run ``build/tile/so_full3``) and the best routed top
(top-route-6, frozen in ``build/top/route_6``, sign-off checks in
``build/top/so_route6``), and checked them: the constraints in plain OpenSTA
against the sign-off figures, and each timing model against flat timing of
its level. It tests the generators and scripts on the current layouts; the
release is built again from the final one.

.. code-block:: sh

   V="HANDOFF=build/h_handoff TOP_FINAL=build/top/route_6 \
      HANDOFF_TILE_SIGNOFF=build/tile/so_full3 HANDOFF_TOP_SIGNOFF=build/top/so_route6"
   make handoff $V                    # 50 s from empty, 3 s up to date
   make handoff-sdc-check $V          # 393 s, PASS
   make handoff-liberty-compare $V    # 312 s, FAIL (the top's model, below)

Every run used four threads, one session at a time.

Constraints
-----------

The project's SDC counts port delays from the mean clock arrival at the
registers through the sign-off command's ``at_mean_arrival``, which a plain
timer lacks. The hand-off copies type the arrival in, one file for each level,
mode and corner. A first version typed the mean alone. The timer takes a
reference pin's late arrival for ``-max`` delays and its early one for
``-min``: the path reports of the tile's ``sym_in_data[3]`` and ``res_sym[3]``
(flow extraction, plain OpenSTA) put the reference register's clock at
162.55 ps and 136.99 ps, with the mean at 149.77 ps. The mean alone would have
read every tile output 13.6 ps tighter than sign-off at SS, where the worst
setup path is an output. The copies now carry the reference register's late
and early arrival.

Measured in the layout tool on the routed database, the means equal
sign-off's to 0.1 ps (tile SS 148.98 against 148.99 ps, top SS 480.30 against
480.25 ps). In plain OpenSTA the same procedures also count the sixteen tile
models' clock pins as registers (0.8 ps on the top's mean at SS with the
flow's extraction), so the arrivals are not measured there.

``make handoff-sdc-check``, worst slack in ps against the sign-off runs'
``report.json``::

    level     mode  corner    setup sign-off   diff    hold sign-off   diff  verdict
    cpr_tile  func  SS        47.08    46.43  +0.65    24.22    24.22  -0.00  pass
    cpr_tile  func  TT        77.35    78.28  -0.94    14.48    14.48  -0.00  pass
    cpr_tile  func  FF        95.62    95.63  -0.01     9.58     9.58  -0.00  pass
    cpr_tile  shift SS      1859.24  1858.42  +0.82    24.22    24.22  -0.00  pass
    cpr_tile  shift TT      1889.35  1890.29  -0.94    14.48    14.48  -0.00  pass
    cpr_tile  shift FF      1907.62  1907.63  -0.01     9.58     9.58  -0.00  pass
    cpr_top   func  SS        36.38    36.38  +0.00    18.29    18.21  +0.08  pass
    cpr_top   func  TT       175.59   175.63  -0.04    14.42    14.37  +0.05  pass
    cpr_top   func  FF       227.76   227.00  +0.76     9.50     8.64  +0.86  pass
    cpr_top   shift SS       514.88   514.88  -0.00    18.29    18.21  +0.08  pass
    cpr_top   shift TT       645.72   645.72  -0.00    14.42    14.37  +0.05  pass
    cpr_top   shift FF       709.35   709.35  +0.00     9.50     8.64  +0.86  pass
    handoff_sdc_check: PASS (tolerance 3.0 ps, logs in build/h_handoff/work/sdc_check)

Nothing was reported while any copy was read. The tile's setup differs by up
to 0.94 ps because the layout tool picks another register next to the mean
than sign-off does, and its late arrival differs by up to 0.9 ps.

Two earlier passes failed, and each changed the hand-off:

* Scan shift with the kit's Liberty as it is: the tile's shift setup read
  +5.68 ps and hold +3.77 ps against sign-off at SS, and the top's shift hold
  +6.93 ps at SS and +5.38 ps at TT. The kit's clock gates condition their
  falling clock arc on ``(ENA) + (!ENA * SE)``. With ``scan_en`` at 1 the timer
  passes no clock through them, so ``res_sym[64]`` and the top's ``s_axis``
  input checks had no path at all. The check now reads the sequential Liberty
  of scan shift from run-time copies without that line, and the hand-off page
  tells a chip to do the same.
* The flow's extraction (``final.spef``, ``final_func.spef``) in place of
  sign-off's, functional mode (``build/h_handoff/flow``): tile setup at SS
  -5.75 ps, top setup at TT +3.50 ps and at FF +4.32 ps, top hold at FF
  +3.19 ps. The flow's extraction takes the cut resistance from the kit's
  technology LEF, which gives none; sign-off's sets the kit's values (17.2 ohm
  a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 above). With the
  flow's the top's mean clock arrival at SS is 469.06 ps, not 480.30 ps. The
  hand-off now takes sign-off's extraction, and ``scripts/handoff_spef_match.py``
  stops the target when that extraction is not of the layout handed over.

Timing models
-------------

``scripts/liberty_compare.py`` times each model in a one-instance wrapper and
its level flat (the top with its tiles by their model, as in its sign-off)
under the same port constraints: port delays of 0 on the clock of each model
arc, ``BUFx4_ASAP7_75t_L`` on the data inputs, the project's loads (25 fF tile,
10 fF top), 20 ps at the clock pins and the 5 % derates. Model minus flat, in
ps; for slacks a negative difference and for the earliest output arrival a
positive one are the model's pessimism. Worst port, with the mean over ports
in brackets:

======  ======  ==============  ==============  ==============  ==============  ===========  ===========
level   corner  input setup     input hold      output latest   output          clock tree   clock tree
                                                                earliest        min          max
======  ======  ==============  ==============  ==============  ==============  ===========  ===========
tile    SS      -1.31 (+0.20)   +1.15 (-0.23)   +2.99 (+1.19)   +2.56 (+0.89)   +0.73        +0.59
tile    TT      -1.28 (+0.00)   +1.01 (-0.12)   +2.02 (+0.72)   +1.73 (+0.52)   +0.41        +0.31
tile    FF      -0.98 (-0.08)   +0.82 (+0.03)   +1.47 (+0.50)   +1.15 (+0.31)   +0.24        +0.04
top     SS      -16.23 (-4.52)  +14.62 (+2.00)  +0.87 (+0.23)   -1.00 (-0.37)   +0.07        +0.06
top     TT      -11.78 (-3.72)  +9.85 (+1.70)   +0.75 (+0.25)   -0.57 (-0.05)   +0.06        +0.06
top     FF      -9.13 (-3.02)   +7.22 (+1.34)   +0.77 (+0.34)   -0.39 (-0.02)   +0.06        +0.10
======  ======  ==============  ==============  ==============  ==============  ===========  ===========

Ports: tile 98 inputs and 180 outputs; top 160 inputs (158 with hold) and 143
outputs. Clock tree rows compare the model's arcs at 20 ps with the earliest
and latest arrival of the level's own registers without derates (tile 3,066;
top 3,300 on ``clk`` and 552 on ``pclk``). The script exits 1: 450 port
figures of the top lie more than 3 ps off.

The tile's models are within 3 ps. Against the extraction they were written
from (the tile flow's; ``build/h_handoff/flow_spef``,
``liberty_compare_flow_spef``), every figure is within 1.06 ps, and the clock
tree arcs within 0.05 ps. The rest is the via resistance that sign-off's
extraction adds. A first version drove the clock pins with the buffer too and
read the tile's clock tree arcs 6 ps short: its flat figure held the driving
cell's own delay, which the arcs leave to the parent.

The top's outputs and clock tree arcs agree within 1 ps. Its inputs do not,
and their limits are stated in "Hand-off views":

* ``s_axis_*``, ``s_axis_tvalid``, ``scan_in[20]`` and ``scan_in[44]``: setup
  tighter and hold looser, up to 14.62 ps at SS and 7.22 ps at FF
  (``s_axis_tdata[28]``). Their nets run from the west pins into the spine,
  27.1 fF for ``s_axis_tdata[28]``, and the model takes the net as a lumped
  load on the driver. Two what-ifs, outside the make target, with the
  comparison's constraints changed by hand (``build/h_handoff/scratch``):
  a set 20 ps transition in place of the driver at SS (``lc3``) brought
  ``s_axis`` within 0.17 ps and ``scan_in`` within 0.26 ps;
  ``BUFx12f_ASAP7_75t_L`` as the driver at FF (``lc5``) left 3.21 ps of hold.
* ``paddr``, ``pwdata``, ``penable``: setup and hold both up to 14 ps tighter
  (``paddr[5]`` setup -14.08 ps, ``pwdata[17]`` hold -11.17 ps at SS), with the
  driver or without it (``lc3``: -14.02 and -11.68 ps). The model errs on the
  safe side here.
* ``rst_n``, ``presetn``: the model has a setup check with the internal clock
  latency credited and no hold check, which matches flat timing without the
  reset bound (-3.52 ps for ``rst_n`` at SS). The constraints' bound (941 ps from
  the port, clock latency ignored) is not in the model; flat under it the
  slack is 633.07 and 843.32 ps at SS, 765.72 and 890.35 ps at FF.

Checks seen to fail on bad input
--------------------------------

* ``scripts/handoff_sdc.py`` refused, writing nothing: an SDC with
  ``mean_clock_arrival`` in a delay (``line 28: sign-off procedure in a form not
  handled``), arrivals of FF given as SS, and an SDC without the procedures'
  source line.
* ``scripts/handoff_sdc_check.py`` failed a copy with ``at_mean_arrival`` left
  in (``invalid command name "at_mean_arrival"`` while the SDC was read) and a
  copy whose late arrival was set 10 ps early (setup +10.02 ps against
  sign-off).
* ``make handoff`` with ``HANDOFF_TOP_SIGNOFF=build/top/so_full`` (a sign-off
  run of an earlier route) stopped at ``handoff_spef_match.py``: 5,772 routed
  nets not extracted, 4,228 extracted nets not in the layout.
* ``scripts/liberty_compare.py`` failed on a hand-off folder without models.

Not done
--------

* The models' limits at the top's inputs are stated, not fixed. The layout
  tool's model writer has no option for a port's wire, and the layout is
  frozen.
* The tile's views are the tile flow's, written from its own extraction. A
  flow extraction with sign-off's via resistances would bring the tile's views,
  the flow's reports and sign-off together.
* The comparison uses one driver and one clock transition; a chip's own
  drivers give other figures at the top's inputs.
* No hand-off view was read in another vendor's timer, and no LEF was placed
  in a chip floorplan. DRC of a mirrored copy was not run.
* The README's ``make handoff`` line and the run table do not yet name the
  sign-off runs that the target now reads.
