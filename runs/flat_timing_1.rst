Flat timing 1: the whole block across the tile edges
=====================================================

We timed the whole block flat for the first time. The top's routed netlist is read
with each of the 16 ``cpr_tile`` instances taken from the tile's routed netlist, and
each level keeps its own extraction (the top's SPEF, then the tile's SPEF once for
each instance with ``read_spef -path``). The top's SDC of each mode is read from the
project's root after the tree, so every port delay counts from the mean clock arrival
over the registers of both levels. One session loads one corner: setup is read at SS
and hold at FF, in ``func`` and ``shift``. Each session takes about 30 s.

The tile port table then splits every path through a tile pin at the pin. For an
input, the top's side is the latest arrival at the pin after the tile's mean clock
arrival, against the input budget; the tile's side runs from that budget point to the
required time at the pin. For an output, the budget point is where the tile's own
sign-off requires the data: the tile's mean arrival plus the period, less the output
budget and the 28 ps setup uncertainty. Hold is split the same way at the early
budgets (0 ps). The two sides add up to the flat slack through the pin, and the
script checks that to 0.5 ps on every pin. The tile's mean arrival is taken over that
instance's 3,066 registers, midway between the early and late arrival, as the
sign-off helper counts it. The budgets are the tile's own (the specification, Timing
budgets: inputs 70 %, outputs 80 % of the period), read from the tile's SDC and its
sign-off configuration, which must agree.

Command: ``make -j2 flat-timing`` (``flow/flat.mk``: four sessions of
``scripts/flat_timing.tcl``, then ``scripts/tile_port_table.py``). Reports are in
``build/flat/MODE_CORNER/`` and the table in ``build/flat/tile_ports.txt``.

Runs
----

========  =============================  =============================================
run       top                            tile (tile-route-1, signed off)
========  =============================  =============================================
flat-1    first routed top, as exported  flow netlist and extraction
          and extracted by its sign-off
flat-2    routed top frozen as route_2,  flow netlist and extraction
          flow netlist and extraction
flat-2b   route_2, as exported and       as exported and extracted by its sign-off
          extracted by its sign-off
========  =============================  =============================================

Flat-2 is the result of record. Flat-2b shows what the extractor moves; it ran as
``make -j2 flat-timing FLAT_OUT=build/flat/signoff_extraction`` with the four
``FLAT_*_NETLIST`` and ``FLAT_*_SPEF`` variables set to each sign-off run's
``layout/final.v`` and ``parasitics/CORNER.spef``. Flat-1 timed
the layout that route_2 replaced; its sign-off folder has since been emptied by the
next run, so it can't be repeated, and its figures below are from its own log.

Results
-------

========  =====  ======  =========  ========  ===========  ===========  ===========
run       mode   corner  setup WNS  hold WNS  top to tile  tile to top  inside tile
========  =====  ======  =========  ========  ===========  ===========  ===========
flat-2    func   SS      44.3       17.0      74.3         52.8         44.2
flat-2    func   FF      214.7      9.3       29.2         27.9         9.3
flat-2    shift  SS      533.6      17.0      4604.4       4610.4       9103.2
flat-2    shift  FF      716.6      9.3       29.2         27.9         9.3
flat-2b   func   SS      49.5       11.4      62.8         49.5         50.0
flat-2b   func   FF      197.0      8.3       29.9         28.0         9.0
flat-1    func   SS      25.7       25.5      56.7         25.7         44.2
flat-1    func   FF      216.3      0.3       0.3          30.6         9.3
========  =====  ======  =========  ========  ===========  ===========  ===========

All figures in ps; TNS is 0.0 in every session. The last three columns are the worst
setup slack at SS, or hold slack at FF, of the paths through a tile input, through a
tile output, and between two registers of one tile. Flat timing meets in every mode
and corner of every run. The worst setup path of flat-2 lies inside the tiles
(``window_sum[1]`` to ``res_wsum[31]``, 44.3 ps in every tile), and so does its worst
hold path (``distance_line[301]`` to ``distance_line[132]``, 9.3 ps).

The worst path out of a tile (flat-2, ``func``, SS)::

    Startpoint: u_tile[13]/g_phase[0].u_wsum.res_wsum[19]$_SDFFE_PP0P_
    Endpoint: u_reduce.slot[1].level2_q[6][9]$_DFF_P_
                              52.8   slack (MET)

The worst path into a tile is a scan input fed straight from a top port (flat-2,
``func``, SS; the worst functional input, ``sym_in_*``, has 181.0 ps)::

    Startpoint: scan_in[35] (input port clocked by clk)
    Endpoint: u_tile[11]/g_phase[0].u_dly.res_sym[34]$_SDFF_PP0_
                              74.3   slack (MET)

The top's SDC, read flat, takes its port reference from the registers of both
levels, and the register nearest the mean is now a tile's
(``u_tile[1]/g_phase[0].u_rot.g_term[0].product_sum[3]$_DFF_P_`` at SS,
``u_tile[0]/g_phase[1].u_dly.sym_line[74]$_SDFF_PP0_`` at FF). The top's own timing
counts only its own registers, so its port paths are not the same as here.

Against each level's own timing:

=========================  ====  ========  ==================  ======================
figure                     flow  sign-off  flat                layout
=========================  ====  ========  ==================  ======================
tile setup, func, SS       29.5  44.4      44.2, 50.0 (2b)     tile-route-1
tile hold, func, FF        8.4   8.4       9.3, 9.0 (2b)       tile-route-1
block setup, func, SS      45.3  49.4      44.3, 49.5 (2b)     route_2
block hold, func, FF       11.6  8.3       9.3, 8.3 (2b)       route_2
block setup, func, SS      37.9  30.5      25.7 (flat-1)       first routed top
block hold, func, FF       11.6  -6.0      0.3 (flat-1)        first routed top
=========================  ====  ========  ==================  ======================

"Flow" is each level's own route report, "sign-off" its sign-off run, both of the
level alone. The tile's own figures take every path, its ports included; the flat
ones only paths between registers of one tile. The top's own figures time the tile by
its Liberty view. The top's sign-off on route_2 was still running; its timing part had
finished. Its worst hold path, ``u_slip.lock_thresh[13]`` to the scan input of
``u_out.m_axis_tdata[13]``, lies inside the top and reads 8.3 ps in flat-2b too. Hold inside the tile came out 0.9 ps better flat than alone (0.6 ps with the
sign-off extraction, flat-2b), not the 4 to 6 ps worse that we expected from other
ASAP7 blocks. On the first routed top, the top's sign-off read a hold miss of 6.0 ps
at ``u_tile[5]/scan_in[2]``, where flat timing met by 0.3 ps. On route_2 that path
has 29.2 ps flat.

Tile port table
---------------

Worst over all 16 tiles and bits, flat-2, in ps. "Top uses" is the latest arrival at
an input pin after the tile's mean clock arrival, or the time from an output pin to
the top's capture register that the budget counts.

=====  =========  ========  ========  =========  ==========  ==========  ========  =========  =========  =======
mode   ports      budget    top uses  setup top  setup tile  setup flat  hold top  hold tile  hold flat  verdict
=====  =========  ========  ========  =========  ==========  ==========  ========  =========  =========  =======
func   sym_in_*   in 659    606.4     52.6       102.1       181.0       41.3      19.6       63.6       met
func   cfg_*      in 659    588.4     70.6       95.0        195.3       34.2      18.0       59.2       met
func   rst_n      in 659    592.6     66.4       106.2       203.6       43.6      24.6       69.0       met
func   scan_in    in 659    695.9     -36.9      75.7        74.3        11.6      2.3        29.2       MISS
func   res_valid  out 753   337.6     415.4      24.3        439.7       29.9      16.8       47.3       met
func   res_wsum   out 753   728.6     24.4       -7.1        52.8        12.2      11.4       36.6       MISS
func   res_sym    out 753   228.8     524.2      0.0         543.7       11.0      7.8        27.9       met
func   scan_out   out 753   713.2     39.8       21.7        80.4        35.3      9.9        45.6       met
=====  =========  ========  ========  =========  ==========  ==========  ========  =========  =========  =======

Every ``shift`` row meets, with 1.7 ns or more on each setup side and the hold margins
of ``func``. ``scan_en`` (held by case analysis) and ``tile_id`` (tied at the top) have
no timed path. Fifteen ``res_valid`` outputs reach nothing at the top, because the
reduction reads tile 0's. Flat-2b has the same two misses (``scan_in`` top side
-47.1 ps, ``res_wsum`` tile side -0.9 ps). Flat-1 had four: ``scan_in`` top side
-35.3 ps on setup and -25.5 ps on hold, and the tile side of ``res_wsum`` and
``res_sym`` at -0.1 and -1.1 ps.

Misses
------

``scan_in``, top side. Each tile's scan inputs come straight from top ports, which the
top's SDC times at 50 % of the period (471 ps) after its reference register. On the
worst pin (``u_tile[12]/scan_in[2]``, from ``scan_in[38]``) the port's buffer and two
repeaters take 191 ps, and the reference register's late arrival lies 34 ps after
that tile's mean arrival, so the bit reaches the pin 696 ps after the tile's mean,
37 ps past the tile's 659 ps. The budgets of a port that passes through the top
without a register can't both hold unless the top's port budget plus its wire fits
inside the tile's budget. On flat-1 the same ports also missed hold on the top side:
the bit reached ``u_tile[5]`` 25.5 ps before its mean arrival, and flat hold was left
with 0.3 ps. The specification's table gives ``scan_*`` 50 % each way in ``func``,
while the tile's SDC and sign-off give every port 70 % and 80 %. We used the tile's
constraints, which its sign-off holds.

``res_wsum``, tile side. The tile's own sign-off had 45.0 ps on ``res_wsum[10]``; flat
the tile's side of it misses by 7.1 ps on ``u_tile[3]``. Two things take the
difference. The tile's output buffer drives the top's wire to the row node, 22.9 fF
at ``u_tile[3]/output1073`` (130 ps slew, 61.7 ps), against the 10 fF that the tile's
sign-off assumes. And the late derate acts on the whole clock latency, a mean of 430
to 476 ps at each tile's registers flat against 143 ps alone, so the launching
register clocks 32 ps after its tile's mean arrival (13 ps on the tile's own worst
path). The common part of that derate comes back as clock reconvergence pessimism
(23.0 ps on this path), which this split books on the top's side. The path itself
meets by 129.1 ps, and the worst path out of a tile by 52.8 ps::

    Startpoint: u_tile[3]/g_phase[0].u_wsum.res_wsum[10]$_SDFFE_PP0P_
                 465.1  465.1   clock network delay (propagated)
      22.9  130.2   61.7  600.1 ^ u_tile[3]/output1073/Y (BUFx2_ASAP7_75t_SL)
                  23.0 1364.9   clock reconvergence pessimism
                        129.1   slack (MET)

``res_wsum`` leaves the top 24.4 ps of its 753 ps (9.7 ps on flat-1), so the output
budget holds for the top's wire and two tree levels, without much to spare.

Checks of the scripts
---------------------

Each failure below was seen once, with the script's message:

* a tile SPEF that does not exist: ``flat_timing: build/flat/bad/absent.spef is missing``, exit 1;
* a tile SPEF cut to its first 100 nets: ``268480 loaded drivers have no parasitics``, exit 1;
* a top SPEF older than its netlist, when the top's flow had written a new netlist
  and not yet its extraction: ``596 loaded drivers have no parasitics``, exit 1;
* a top sign-off folder emptied by a new run: ``build/top/so_full/layout/final.v is
  missing``, exit 1;
* the input budget tightened to 60 % in both the tile's SDC and its sign-off copy:
  ``sym_in_*`` fails on the top side at -35.9 ps (flat-1), exit 1;
* the sign-off copy at 60 % against the SDC at 70 %: ``the tile's SDC (70 %, 80 %) and
  sign-off (60 %, 80 %) disagree``, exit 1;
* an unreadable summary line and a missing pin table: each named, exit 1.

The 390 drivers that stay unannotated in a good run are full-adder sum and carry
outputs without a load, which the script allows and no other.

Not run
-------

* The TT corner, and hold at SS or setup at FF beyond what each session reports.
* Crosstalk: the extraction's coupling is grounded, as in sign-off.
* Clock skew and insertion delay across the hierarchy, which the top's own clock
  report covers.
* A passing run of the port table: every run so far fails on the misses above.
* We have not found why single ``scan_out`` pins move by up to 42 ps between the two
  extractions of the tile (flat-1 against the same run with the tile's sign-off
  extraction); elsewhere the pins move by 3.2 ps at most.
