Top's own checks: each seen to fail
===================================

Two scripts hold the placed top to the floorplan targets that sign-off does
not measure: ``scripts/check_aspect.py`` (outline a rectangle of at most
1.2:1) and ``scripts/check_channels.py`` (every plain channel between
neighbouring tiles at most 12 um, no overlap, every tile inside the die; the
gap where a west tile's pin edge faces an east tile's is the spine). Both run
in the report stage (``flow/top/7_report.tcl``), which puts their lines in
``build/top/7_report.txt`` and stops if either fails.

On top-place-5 (``build/top/6_place.def``) both pass::

    PASS aspect: outline 371.520 x 319.680 um, ratio 1.162:1 (limit 1.2:1)
    spine 64.854 um at its narrowest (4 facing pairs)
    margins west 10.368 um, south 10.032 um, east 10.422 um, north 11.334 um
    PASS channels: 16 tiles, 20 plain channels, widest 11.958 um (limit 12.0 um)

On the 12-tile floorplan (top-fp12, ``build/top/n12/3_pdn.def``) both pass
too: 295.920 x 319.680 um, 1.080:1; 13 plain channels, widest 11.958 um.

Each was then run on a damaged copy of the placed DEF, and on a missing file,
and failed (exit 1):

===========================  =================================================  ==========================================
script                       bad input                                          result
===========================  =================================================  ==========================================
``check_aspect.py``          die cut to 371.520 x 240.000 um, the shape of       ``FAIL aspect: ... ratio 1.548:1``
                             two banks of three rows (design review, R8)
``check_channels.py``        ``u_tile[1]`` moved 2.368 um west                  ``FAIL channels: column channel
                                                                                u_tile[1] | u_tile[0] is 14.086 um``
``check_aspect.py``          a DEF that does not exist                          ``FAIL aspect: [Errno 2] ...``
``check_channels.py``        a DEF that does not exist                          ``FAIL channels: [Errno 2] ...``
===========================  =================================================  ==========================================

The report stage, run on a copy of top-place-5 with the damaged DEF in place
of its own, stopped with ``own checks failed: channels`` (exit 1).

The damaged files were made with ``sed`` in ``build/top/bad`` and are not
kept in the project.
