handoff-3: the Liberty comparison of the top on the layouts of signoff-3
=======================================================================

A clean clone of commit f1f65ae, built with ``make tile-final
tile-route-report tile-views top-final top-route-report`` at four threads.
Its layouts came out byte-identical to the release build's. ``make handoff``
and ``make handoff-liberty-compare`` then read the extraction of the release
build's sign-off runs. The aim was the cause of the top model's clock tree
difference of handoff-2.

- Clock tree arcs. ``write_timing_model`` builds the top's ``clk`` arcs from
  every register clock pin, the tiles' included, each at the tile clock pin's
  arrival plus the tile model's own clock tree arc at the slew there. The
  comparison counted the top's own registers alone. Counting the tiles'
  registers too (``flow/handoff/liberty_compare.tcl`` writes each tile clock
  pin's arrival and slew, ``scripts/liberty_compare.py`` adds the tile
  model's arc), the ``clk`` max difference fell from +3.70, +16.18 and
  +19.54 ps to +0.07, +0.05 and -0.00 ps at SS, TT and FF. The min rows were
  within 0.15 ps either way. The latest ``clk`` register is in ``u_tile[5]``
  at every corner (514.7 ps at SS, 343.5 ps at FF).
- APB inputs. laypnr times the inputs of a gate that share one net as
  switching together, by default; the sign-off timer and OpenSTA do not. An
  ``AO332x1_ASAP7_75t_L`` in the APB decode with ``A1`` and ``C1`` on one net
  takes 31.5 ps from ``C1`` to ``Y`` alone and 4.1 ps together at SS. The
  model's APB setup and hold were 17.35 and 12.40 ps tighter than flat at SS.
  A trial model written with ``set_joint_inputs 0`` agreed within 1.13 ps on
  every APB input at every corner, with clock tree and output rows unchanged.
  The setting now stands in ``tools/timing_model.tcl``.
- Still over 3 ps: the ``s_axis_*`` inputs (setup -20.07 ps, hold +18.77 ps
  at SS) and some ``scan_in`` ports (-8.55 and +7.14 ps at SS). Their hold
  rows are the model's only optimistic figures. ``make
  handoff-liberty-compare`` fails on them.

The layouts of signoff-1, rebuilt from commit 33164b8 and timed with the
flow's own extraction (that run's sign-off extraction was not kept), read
``clk`` min -16.58 ps at SS, max +8.70 ps at TT and +16.29 ps at FF with the
old count, and within 0.09 ps with the new one.

Not done: ``make handoff-sdc-check`` was not run on this build; the
``s_axis_*`` and ``scan_in`` hold differences were not traced further than
handoff-1's reading (a long net taken as a lumped load on the parent's
driver).
