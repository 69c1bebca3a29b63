Speed grade study
=================

Release 1.3 meets timing with clk at 941 ps (1.0625 GHz). This study times its final netlists and
extracted parasitics, unchanged, with clk at 889 ps (1.125 GHz) and 833 ps (1.2 GHz), and with 941 ps as
the baseline from the same scripts. It finds the paths that a faster speed grade breaks, groups them by
path class, and derives the changes that each class would need. No layout was changed.

Every figure is functional mode. Setup is at SS with the 5% derates and 28 ps setup uncertainty, and hold
is at FF with 8 ps hold uncertainty. hclk stays at 2.5 ns.

Runs
----

====== ============ ==========================================================================
run    clk period   what was timed
====== ============ ==========================================================================
SG1    941 ps       lane, gearbox and top, each alone, and the top flat across both levels
SG2    889 ps       the same
SG3    833 ps       the same
====== ============ ==========================================================================

The runs were made in the working checkout while it moved from commit 850a7b1 to c8fc83d, whose changes
no input of the study touches, by ``make speed-study`` with the study's scripts and the flat script's new
options as committed in 582b8af. The three periods took 16 minutes, two timing sessions at once. They read
the final files of the whole sign-off runs of release 1.3:

=============== ========================== ========================================================
level           run (commit)               files
=============== ========================== ========================================================
lane            SP2-lane (894975a)         ``build/signoff/ofec_lane_spares/layout/final.v``,
                                           ``parasitics/SS.spef`` and ``FF.spef`` beside it
gearbox         SP2-gearbox (894975a)      ``build/signoff/ofec_gearbox_spares/``, the same files
top             SR2 (73c3522)              ``build/signoff/ofec_top_revision/``, the same files
partition views as read by SR2             ``build/spares/ofec_lane/ofec_lane.slow.lib`` and
                                           ``.fast.lib``, the gearbox's likewise
=============== ========================== ========================================================

The runner checks each view against the checksum that SR2's report records for it.

Constraints
-----------

The study's constraints are derived from the release's by ``study/speed_grade/constraints.py`` and written
to ``study/speed_grade/sdc/PERIOD/``. The release's constraint files do not change. The derivation changes
every number that is tied to one clk period:

* the clk period in the functional constraints of the top, the gearbox and the lane
* the three ``set_max_delay`` bounds of the top (on ``rst_n``, hclk to clk and clk to hclk)
* every port budget of the partitions, the chain ports' 200 ps included

The top's port delays (470 ps in, 375 ps out, 1,250 ps on AHB-Lite), hclk, the uncertainties, the derates,
the drivers and the loads stay as released. At 941 ps the derived files equal the release's but for their
first line and the paths of the files that they source.

A budget of B ps leaves a partition P - 28 - B ps inside, and the top the rest of the cycle. The study keeps
that split in proportion, B(P) = B(941) x (P - 28) / 913, rounded to the ps, so that the partition's share
and the top's share of each crossing shrink by the same factor (5.7% at 889 ps, 11.8% at 833 ps). For
``set_data`` to ``pay_data`` the top keeps 367, 347 and 323 ps. The budgets in ps, with the partition's
share inside in parentheses:

======= ========================== ====== ============ ============ ============
level   ports                      side   941 (inside) 889 (inside) 833 (inside)
======= ========================== ====== ============ ============ ============
lane    ``pay_data``               input  640 (273)    604 (257)    564 (241)
lane    ``pay_valid``,             input  470 (443)    443 (418)    414 (391)
        ``pay_restart``
lane    ``row_*``                  output 640 (273)    604 (257)    564 (241)
lane    ``hist_out``               output 700 (213)    660 (201)    617 (188)
lane    ``hist_in``                input  680 (233)    641 (220)    600 (205)
lane    ``rst_n``, ``lane_id``     input  450 (463)    424 (437)    397 (408)
lane    ``scan_in``, ``scan_out``  both   200 (713)    189 (672)    176 (629)
gearbox ``beat_*``                 input  450 (463)    424 (437)    397 (408)
gearbox ``set_data``, ``stat_*``   output 640 (273)    604 (257)    564 (241)
gearbox ``set_valid``,             output 780 (133)    736 (125)    688 (117)
        ``set_restart``
gearbox ``rst_n``, configuration   input  450 (463)    424 (437)    397 (408)
gearbox ``scan_in``, ``scan_out``  both   200 (713)    189 (672)    176 (629)
======= ========================== ====== ============ ============ ============

Method
------

The lane and the gearbox are timed alone on their own netlists, parasitics and budgets. The top alone
reads the partitions as the Liberty views that SR2 read, since the sign-off command times the top that way
and the flat scripts read only netlists. A view carries the partition's clock insertion, clock-to-output
and setup arcs, which do not depend on the period, so the top alone times each crossing whole. Flat timing
is the release's script with two new options, ``--sdc func=FILE`` to read the study's constraints and
``--mode func`` to leave out shift mode. The runner then opens its own session on every level, lists every
endpoint with its worst path, and reports the worst path of each class. In the flat sessions its WNS, TNS
and count of failing endpoints must equal the flat script's, and in all six they did.

Without the new options the flat script behaves as before. Run again into ``build/study/flat_check`` with
the options of ``make flat-timing-revision`` (SR2, SP2 and ``--cell spare_g35_flop0``), it gave FLAT TIMING
PASS in 6.0 minutes, and every file of its four sessions is byte for byte that of ``build/flat_revision``
(run F6), the summaries included, but two. ``clock_sinks.txt`` lists the same lines in another order, and
F6's ``cells.rpt`` holds the same report twice, because the script appends to that file and F6's folder had
been written before.

SG1 gives the release's figures: gearbox +51.5 and +7.6 ps, top +21.4 and +1.8 ps, flat +27.2 and +1.8 ps,
as SP2, SR2 and F6. The lane alone gives +20.3 ps against SP2's +20.2 ps. Its port budgets count from a
register nearest the mean clock arrival over the corners that a session loads, which is
``hist_out_q[130]`` here and ``hist_out_q[72]`` in the sign-off, and the two differ by 0.08 ps.

Results
-------

Setup at SS and hold at FF, in ps, with the number of failing endpoints:

====== ======= ========= ========== ======= ======== ======== =======
run    level   setup WNS setup TNS  failing hold WNS hold TNS failing
====== ======= ========= ========== ======= ======== ======== =======
SG1    lane    +20.3     0          0       +5.6     0        0
SG1    gearbox +51.5     0          0       +7.6     0        0
SG1    top     +21.4     0          0       +1.8     0        0
SG1    flat    +27.2     0          0       +1.8     0        0
SG2    lane    -4.7      -4.7       1       +5.6     0        0
SG2    gearbox +25.5     0          0       +7.6     0        0
SG2    top     -30.6     -90.1      5       +1.8     0        0
SG2    flat    -24.8     -66.7      4       +1.8     0        0
SG3    lane    -45.7     -1,083.3   71      +5.6     0        0
SG3    gearbox -13.7     -64.8      10      +7.6     0        0
SG3    top     -86.6     -1,153.1   40      +1.8     0        0
SG3    flat    -80.8     -4,037.5   219     +1.8     0        0
====== ======= ========= ========== ======= ======== ======== =======

Hold does not depend on the period, since every hold check is between edges of the same cycle and the
bounded crossings have none. The flat script reports FLAT TIMING FAIL in SG2 and SG3, on setup alone.

At 833 ps the top alone also fails the views' minimum period, which is the partition's worst internal
path: 883.8 ps for each lane (-50.8 ps) and 864.1 ps for the gearbox (-31.1 ps) in SG3. At 889 ps both
meet (+5.2 and +24.9 ps in SG2).

Path classes
------------

``study/speed_grade/classify.py`` places each endpoint by the names of its worst path's startpoint and
endpoint. The first rule that matches decides:

==== ======================= ===========================================================================
rule class                   path
==== ======================= ===========================================================================
1    top ports               from or to a port of the top (top alone and flat)
2    partition boundaries    from or to a port of the partition (lane or gearbox alone)
3    mesh link stations      from or to a register of ``u_mesh``
4    row stations            from or to a register of ``u_out_station``
5    partition boundaries    from one partition to another, or between a partition and the top
6    bank read               from or to a history bank, or into its ``read_high_q`` or ``read_low_q``
7    gearbox packing         to a register of the gearbox
8    parity arrays           to ``u_parity.partial_q``, ``stage1_*``, ``row_q`` or ``row_valid_q``
9    history and interleave  to ``hist_in_q``, ``hist_out_q``, the piece delays, ``set_count_q`` or
                             ``write_pointer_q``
10   unclassified            anything else, counted and listed
==== ======================= ===========================================================================

Failing setup endpoints, with the worst slack of the class in ps. SG1 has none, and no class fails hold
in any run. A dash marks a class that the level does not hold.

======================= ========== ========== ========== ========== ========== ========== ========== ===========
class                   SG2 lane   SG2 gear.  SG2 top    SG2 flat   SG3 lane   SG3 gear.  SG3 top    SG3 flat
======================= ========== ========== ========== ========== ========== ========== ========== ===========
bank read               0          -          -          0          0          -          -          0
parity arrays           0          -          -          0          41 (-45.7) -          -          164 (-45.7)
history and interleave  0          -          -          0          0          -          -          0
mesh link stations      -          -          1 (-24.1)  1 (-21.7)  -          -          10 (-80.2) 10 (-77.7)
gearbox packing         -          0          -          0          -          8 (-13.7)  -          8 (-13.7)
row stations            -          -          4 (-30.6)  3 (-24.8)  -          -          9 (-86.6)  8 (-80.8)
top ports               -          -          0          0          -          -          0          0
partition boundaries    1 (-4.7)   0          0          0          30 (-31.7) 2 (-3.5)   20 (-52.7) 28 (-51.7)
unclassified            0          -          0          0          0          -          1 (-0.2)   1 (-0.2)
======================= ========== ========== ========== ========== ========== ========== ========== ===========

The one unclassified endpoint, in SG3 top and flat, is a bit of the register block's event counters:
``u_regs.u_counters.count_q[81]`` to ``count_q[75]``, -0.16 ps, a 15-cell carry path.

The failing endpoints of SG3 flat, by the register stages that they belong to:

==================================================== ======= ======== =========== ===============
stage                                                failing worst    next worst  class
==================================================== ======= ======== =========== ===============
lane ``row_q`` to row station quarter                8       -80.8    -73.3       row stations
lane ``hist_out_q`` to mesh station A                1       -77.7    +76.1       mesh
top reset register ``top_rst_q`` to mesh stations    10      -54.1    -45.6       mesh
gearbox ``set_data`` to lane ``pay_q``               18      -51.7    -46.3       boundaries
lane ``set_count_q`` to ``partial_q`` (zeroing)      164     -45.7    -45.7       parity arrays
gearbox ``set_valid``, ``set_restart`` into lanes    10      -18.9    -16.1       boundaries
lane payload and history to ``partial_q``            4       -17.7    -17.7       parity arrays
gearbox ``head``, ``offset`` to ``coarse_q``         8       -13.7    -13.7       gearbox packing
event counters                                       1       -0.2     +0.9        unclassified
==================================================== ======= ======== =========== ===============

An endpoint can fail in two stages, so the column adds up to more than the 219 failing endpoints. In SG2
only two stages fail flat: ``row_q`` to the quarters (3 endpoints, -24.8 ps) and one ``hist_out_q`` to
station A (-21.7 ps). Every setup slack of a full-cycle stage moves by exactly the change of the period,
so a stage's slack at another period is its SG3 slack plus P - 833.

Alone, the partitions also miss on ports where the flat timing meets. In SG3 the lane misses on ``rst_n``
(6 endpoints) and ``hist_in`` (1), and the gearbox on ``cfg_align`` into the queue's clock gates (2, -3.5 ps).
The proportional split takes that time from them, while the top's side of each meets with room (the lanes'
``rst_n`` +70.7 ps and ``hist_in`` +219.3 ps in SG3 flat). The lane's 23 misses on ``pay_valid`` and
``pay_restart`` into the banks' read address are real, since adv also fails flat.

Worst path of each class
------------------------

SG3 flat, at SS, in ps. Depth counts the cells after the launching register, with the buffers among them.
Cell delay includes the launching register's clock to output. Launch is the late clock arrival at the
launching register, capture the early arrival at the capturing one. The OCV figure is what the 5% derates
cost on the two clock paths after their common point, and skew is the capture's nominal arrival less the
launch's, with the nominal arrival taken as late / 1.05 or early / 0.95, so both are good to a few ps.

======================= ====== ========== ====== ===== ====== ======= ===== ========= =====
class                   slack  depth      cells  wires launch capture CRPR  OCV rest  skew
======================= ====== ========== ====== ===== ====== ======= ===== ========= =====
row stations            -80.8  17 (16)    747.1  58.5  487.4  429.5   19.7  26.1      -12.1
mesh link stations      -77.7  22 (20)    785.8  20.2  503.0  434.8   19.7  27.1      -21.4
partition boundaries    -51.7  16 (14)    686.8  57.6  504.6  411.6   12.1  33.6      -47.3
parity arrays           -45.7  13 (0)     773.9  6.0   518.1  431.2   47.5  -0.2      -39.5
gearbox packing         -13.7  12 (3)     741.6  33.4  496.0  436.3   47.3  -0.7      -13.1
unclassified            -0.2   15 (0)     765.8  5.6   493.6  431.1   47.8  -1.6      -16.3
top ports               +26.1  4 (4)      217.2  0.8   (port) 430.3   0     22.6      (port)
bank read               +187.0 9 (1)      491.3  16.3  505.4  395.1   50.4  -5.6      -65.4
history and interleave  +555.7 0          146.2  0.8   518.7  420.8   43.3  3.5       -51.1
======================= ====== ========== ====== ===== ====== ======= ===== ========= =====

======================= ========================================== ==============================================
class                   startpoint                                 endpoint
======================= ========================================== ==============================================
row stations            ``u_lane0/row_q[222]``                     ``gen_quarter[0].quarter_q[222]``
mesh link stations      ``u_lane3/hist_out_q[101]``                ``u_link_3_1.station_a[37]``
partition boundaries    ``u_gearbox/u_pack.set_data[469]``         ``u_lane2/pay_q[25]``
parity arrays           ``u_lane1/set_count_q[4]``                 ``u_lane1/g_row[1].u_parity.partial_q[24]``
gearbox packing         ``u_gearbox/u_control.head[0]``            ``u_gearbox/u_pack.coarse_q[105]``
unclassified            ``u_regs.u_counters.count_q[81]``          ``u_regs.u_counters.count_q[75]``
top ports               ``pay_data[790]``                          ``u_in_station.data_q[790]``
bank read               ``u_lane0/read_low_q[0]``                  ``u_lane0/g_bank[1]`` read address
history and interleave  ``u_lane1/stage1_valid_q``                 ``u_lane1/g_piece[1].delay_q[59]`` scan input
======================= ========================================== ==============================================

The row-station path is a pure transport over about 264 um, from lane 0 to the east strip. The parity
path is the start-up zeroing.

The three classes that cross a boundary are mostly buffers, and they carry 26 to 34 ps of OCV, against
about nothing inside a partition, where the common path takes the CRPR credit back. The row-station path
has eight ``load_slew`` BUFx2 and BUFx3 in series (243 ps) and a hold cell (69 ps). The mesh path has 16
BUFx2 and BUFx3 in two clusters of eight within 2 um each, beside lane 3 in the channel (457 ps), so they
cover no distance. The mean late clock arrival at the registers is 498.4 ps and the latest 519.2 ps (SG1 flat).

The input port path has 4.0 ps of hold at FF (SG1 to SG3 flat). Its three hold cells (177 ps at SS) are
needed, so the margin between setup and hold under the 470 ps input budget and the 0 ps hold budget is
fixed. A delay added at SS adds about half of itself at FF (0.52 in the BUFx2, BUFx4f and HB1xp67 tables,
a little less with the derates), so the window is about 26.1 + 4.0 / 0.5 = 34 ps in SG3.

The row-station paths spread widely at equal distance. ``study/speed_grade/spread.py`` gives, for SG3
flat, by source lane:

====== ============================= =========================
lane   slack worst, 10%, median (ps) distance least to most
====== ============================= =========================
0      -80.8, +60.6, +187.7          215 to 294 um
1      +103.8, +270.5, +329.6        148 to 211 um
2      +358.9, +437.5, +487.4        80 to 125 um
3      +512.1, +522.3, +534.4        11 to 57 um
====== ============================= =========================

Plan for a faster grade
-----------------------

The payload path uses 12 of its 13 cycles, so one register stage can be added on it. Every mesh link uses 3
of its 3 cycles and the history loop its 8, so no stage can be added there or in the parity arrays. The
plan spends the payload cycle where nothing else serves, on the gearbox-to-lane crossing, and mends the rest
with placement, registered controls and clock skew. Figures are estimates at 833 ps against SG3 flat.

======================= ============================================ ========== ========================= ======
class                   change                                       buys (ps)  cost                      risk
======================= ============================================ ========== ========================= ======
row stations            re-buffer the row bus at the top             141        no register               low
row stations            delay quarter 0's gated clock (useful skew)  up to 100  4 delay buffers           low
mesh link stations      re-buffer the one slow ``hist_out`` bit      154        no register               low
mesh link stations      one reset register for each link             124        16 registers              low
partition boundaries    payload station between gearbox and lanes    about 200  890 registers, 1 cycle    medium
parity arrays           register the zeroing flags one set ahead     about 190  up to 256 registers       low
parity arrays           LVT on the failing XOR cones                 about 90   leakage                   low
gearbox packing         copy the rotation select registers           about 150  about 100 registers       medium
event counters          LVT on the carry path                        about 145  leakage                   low
top ports               none possible within the port budgets        0          -                         -
all crossings           clock trees with 40% less insertion          10 to 14   every level rebuilt       high
======================= ============================================ ========== ========================= ======

How each estimate was derived:

* Row bus. Lane 0's 256 paths cover nearly the same distance but spread over 398 ps of slack (SG3 flat).
  Re-buffering the worst to the 10th percentile buys at least 60.6 + 80.8 = 141 ps. The chain of small
  buffers and the hold cell show where the time goes, and the path has about 300 ps of hold at FF, so none
  of its cells is needed for hold.
* Useful skew. Each quarter of the row station has its own clock gate. Quarter 0's endpoints have 127.4 ps
  of hold at FF, which pays for about 100 ps of delay at SS at the ratio of one half, and the quarters' next
  stage has 526 ps of setup (SG3 flat). Lane 1's rows, on quarter 1, then set the stage's worst at
  +103.8 ps. The tree builder takes no latency target, so the buffers are placed by hand after the tree.
* Mesh bit. The slow path's next neighbour in the stage has +76.1 ps, 154 ps more (SG3 flat), and the 16
  clustered buffers take 457 ps.
* Mesh reset. The reset of the stations comes from one register, ``top_rst_q``, with 2,081 endpoints in
  the mesh alone. Each lane's own reset register meets with +70.7 ps (SG3 flat, the lanes' ``rst_n``
  group), so a copy for each link, in the station band next to its 128 flip-flops, should do the same,
  which is -54.1 + 124 = +70 ps.
* Payload station. The crossing spans 150 to 284 um (SG3 flat). A station halfway removes about 142 um from
  the longest leg, which at the 1.47 ps per um of the row-station medians (lane 3 against lane 0, SG3 flat)
  is about 200 ps, for ``set_data`` and for the adv signal alike. It holds ``set_data`` (888 bits),
  ``set_valid`` and ``set_restart``, so the lanes and the mesh gates see adv one cycle later together, the
  loop keeps its 8 cycles, and the payload path takes 13 of 13. Its risk is the verification of stalls and
  restart with the extra cycle, and room for 324 um2 of flip-flops (890 SDFHx1 of 1.35 x 0.27 um) in the
  plain channels, which was not measured.
* Zeroing flags. The compare of the set count against each piece's threshold is five cells, 239 ps on the
  worst path (SG3 flat). Flags loaded from the next count leave one masking gate, about 50 ps. There is one
  flag for each distinct threshold D(k, g) + q, at most 64 a lane.
* LVT. The libraries' SS tables give LVT 0.76 to 0.81 of the RVT delay (INVx1, BUFx2, XOR2x2, AO21x1,
  AO32x1), and the levels' cells are 83% (lane) to 95% (top) RVT. 22% of the XOR tree's 390 ps is about
  90 ps, and of the counter path's 665 ps of logic about 145 ps. Flip-flops stay RVT.
* Rotation select. The ``head`` and ``offset`` bits drive the rotation of the 944 ``coarse_q`` bits through
  an AND and four buffer levels, 230 ps on the worst path (SG3 flat), already in SLVT. Copies that each
  drive about 30 loads leave one level. Synthesis merges equal registers, so the copies must be kept apart
  explicitly.
* Clock trees. OCV on the crossings' uncommon clock paths is 26 to 34 ps (SG3 flat) and scales with their
  length. A shorter tree saves in proportion, so 40% less insertion saves 10 to 14 ps, which does not pay
  for rebuilding every level.

Port budgets follow the payload station. The top then needs less of each crossing, and the lane gets back
the 443 ps that adv had at 941 ps, where SG3's lane alone misses by 31.7 ps on ``pay_restart`` into the
banks' read address with 391 ps. The ports whose top side meets with room (``rst_n``, ``hist_in`` and the
gearbox's configuration inputs) keep their 941 ps share inside, and the top takes the whole cut.

Highest clock
-------------

With the plan, the estimated SG3 flat slack of each stage that now fails:

====================================== =========== ====================
stage                                  SG3 flat    with plan
====================================== =========== ====================
``row_q`` to quarters                  -80.8       +60, +104 with skew
``hist_out_q`` to station A            -77.7       +76
reset to the mesh stations             -54.1       +70
``set_data`` to ``pay_q``              -51.7       +150
adv into the lanes                     -18.9       +180
zeroing into ``partial_q``             -45.7       +144
data into ``partial_q``                -17.7       +72
select into ``coarse_q``               -13.7       +136
event counters                         -0.2        +145
payload input ports                    +26.1       +26.1
``set_data`` inside the gearbox        +46.4       +46.4
====================================== =========== ====================

The plan supports 1.2 GHz (833 ps), with the payload input ports as its smallest margin, +26.1 ps. They
set the limit of any plan that keeps the specification's port budgets. Their setup and hold window is
about 34 ps at 833 ps, so the top cannot go below about 800 ps (1.25 GHz) however the paths are balanced,
and not below 807 ps as built. After the ports, the smallest margins are +46.4 ps, measured, and +60 ps,
estimated, so 1.2 GHz is the grade to plan for, not a faster one.

1.125 GHz (889 ps) needs much less. Flat, SG2 fails only on four endpoints, three row-station bits and one
mesh bit, which re-buffering mends (141 and 154 ps above). The lane alone misses by 4.7 ps on adv, which a
shift of 5 ps of adv's split from the top to the lane covers, since the top's side meets with +37.1 ps
(SG2 flat). The thinnest margins left at 889 ps would be the mesh reset (+1.9 ps), ``set_data`` to ``pay_q``
(+4.3 ps) and the zeroing (+10.3 ps), so the reset copies and the zeroing flags belong in that grade too.

Not run or not checked
----------------------

No changed layout was timed. Every gain above is an estimate from the released paths. Shift mode was not
timed, since its clocks do not change, and neither was the typical corner. The plain channels' room for the
payload station and the station band's room for the reset copies were not measured. Hold after the changes
was not timed. The LVT swaps and the useful skew both spend hold margin, so each needs its own FF run.
