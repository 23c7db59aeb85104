handoff-2: hand-off views of the closing build signoff-1
========================================================

In the clean clone of signoff-1 (commit 33164b8), after ``make signoff``:
``make handoff`` (under a minute), ``make handoff-sdc-check`` (about
8 minutes) and ``make handoff-liberty-compare`` (about 8 minutes), four
threads. The views read the sign-off runs of that build
(``build/signoff/cpr_tile``, ``build/signoff/cpr_top``), their extraction
included.

- ``make handoff``: GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF of
  both levels, the SDC of each level, mode and corner, and the tile's pin
  order, in ``build/handoff``. Pass.
- ``make handoff-sdc-check``: every hand-off SDC reads in plain OpenSTA, and
  its setup and hold equal sign-off's within 0.93 ps (tolerance 3 ps), at both
  levels, both modes and three corners. Pass.
- ``make handoff-liberty-compare``: FAIL, 479 differences over 3 ps, all in
  the top's model: input setup and hold of ``s_axis_*`` and the APB inputs
  (up to 17.3 ps, hold optimistic up to 16.1 ps at SS), and its ``clk`` clock
  tree arcs (latest up to 34.6 ps later than flat at FF, earliest 13.7 ps
  earlier at SS). The tile's models agree within 3 ps at every corner. Table
  and reading in "Hand-off views", "Timing models".

Not done: the cause of the top model's clock tree difference was not
found; the views were not rebuilt after the scan swap fix.
