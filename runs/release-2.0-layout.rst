Release 2.0 layout trials
=========================

Release 2.0 runs clk at 833 ps on new base layers. Its partitions are built by ``make ofec_lane_1200`` and
``make ofec_gearbox_1200`` into ``build/LEVEL_1200``, and its top by ``make top_1200-final`` into
``build/top_1200``, with the grade's constraints (``constraints/*_1200.*``), settings (``flow/grade``) and
the release 1.0 scripts. The runs below were made in the working checkout on 2026-12-25, between commits
71596a1 and 75a1137, four threads a run. A partition took about 6 minutes from synthesis to its views, the
top about 9 minutes from synthesis to its final extraction.

Partitions
----------

Slack is the flow's own at the end of each run, on extracted wires at SS and FF, with the grade's budgets.

====== ============================================ ============= ============= ======================================
run    change                                       lane (ps)     gearbox (ps)  what limited it
====== ============================================ ============= ============= ======================================
GP1    release 1.3's RTL, budgets scaled to 833 ps  router left   -14.4 / +7.0  lane: banks 1 and 3 one and two sites
                                                    10 faults                   off release 1.3's places; gearbox:
                                                                                ``beat_valid`` into the queue's gates
GP2    banks at release 1.3's places; beat_valid    -12.8 / +4.3  +8.7 / +8.1   lane: ``hist_out`` ports
       and beat_sof at 350 ps
GP3    spare groups placed before routing           +6.9 / +4.8   +8.9 / +7.3   none
GP4    release 2.0's RTL                            -15.3 / +7.6  +2.5 / +3.7   lane: ``hist_out`` ports, 80 ps late
                                                                                on the banks' gated tree
GP5    ``hist_out`` at 570 ps                       +5.8 / +8.2   (GP4)         none
GP6    ``lane_id`` at 300 ps (tied at the top)      +6.1 / +7.8   (GP4)         none; the whole sign-off run of GP5
                                                                                had missed by 0.7 ps on ``lane_id``
GP7    adv's registers one buffer early, adv at     (GP6)         +24.1 / +5.7  none
       660 ps
====== ============================================ ============= ============= ======================================

Each cell gives the worst setup slack at SS and the worst hold slack at FF. GP6's lane has 9,123 cells
(10% SLVT, hold cells 5.3% of the cell area) in a 56.052 x 83.71 um die; GP4's gearbox has 25,090 cells
(0.8% SLVT, hold cells 4.1%) in 92.934 x 83.71 um. Both routed with no fault.

The outlines follow from synthesis at the specification's starting utilizations (52% and 50%). The release
2.0 RTL adds 64 flags to each lane and 294 select copies to the gearbox, which made them 0.324 um and
2.916 um wider than release 1.3's.

Top
---

Top alone is the flow's slack on the partitions' views; overflow is the global route's last figure.

==== ========================================== ================= ============= ================= =======================
run  change                                     global route (ps) final (ps)    overflow (tracks) what limited it
==== ========================================== ================= ============= ================= =======================
GT1  release 1.3's RTL on GP3's partitions,     +13.3 / -1.3      +16.4 / +8.2  133               none at the top alone
     east strip 16.8 um
GT2  release 2.0's RTL on GP4's partitions, 10  stopped                                           the clock tree stage's
     um channels, east strip 13.5 um                                                              legalizer, 5,063 sites
                                                                                                  short in the east strip
GT3  channels narrowed until the east strip has -447.9 / -6.8     -119.5 / +2.9 824               clock arrivals of the
     18 um (8.7 um channels)                                                                      top's registers 407 to
                                                                                                  671 ps
GT4  11.232 um west strip, channels 9.2 to 9.5  -36.3 / -9.7      not routed    518               the same clock spread
     um, east strip 17.8 um
GT5  each link's reset register in its station  +6.1 / -3.7       -18.4 / +4.3  55                payload inputs: eleven
     A's fence                                                                                    delay cells
GT6  routed hold margin 3 ps in place of 8      +6.1 / -3.7       +14.9 / +0.9  55                none at the top alone
GT7  GP6's lane                                 +23.0 / -3.0      +15.9 / +4.4  54                none at the top alone
GT8  8 ps more hold kept at the input station   +23.0 / -3.0      +15.0 / +8.4  54                none at the top alone
GT9  GP7's gearbox                              -20.5 / -3.3      +4.0 / +3.4   24                scan_en slew at u_lane0
GT10 scan_en drivers made BUFx12f               -38.0 / +3.9      +8.3 / +3.7   25                none at the top alone
GT11 12 ps more hold kept at the input station  -38.0 / +3.9      +2.1 / +3.7   25                none at the top alone
GT12 the same in the shift-mode hold repair     -76.5 / -2.6      -69.7 / +5.5  268               payload inputs' setup
GT13 GT11 and an ECO stage on the routed        -38.0 / +3.9      +2.1 / +3.7   25                none at the top alone
     layout: scan inputs' hold in shift mode
     (trial SE3)
GT14 GT13, the ECO stage's hold repair mending  -38.0 / +3.9      +2.1 / +3.7   25                none at the top alone
     only the ends that miss (trial SE4)
==== ========================================== ================= ============= ================= =======================

GT3 and GT4 had their register trees spread over 400 ps. The 16 link reset registers of release 2.0 were in
no fence, since each drives both stations of its link and the stations stand in two slots. The placer put
them in the channels above the corridor, pulled the stations' reset gates towards them, and the mesh's
gated trees came out with five times the wire of release 1.3's (573 um against 108 um for 64 sinks), and
the taps' trees behind them with it. With each register fenced beside its station A (GT5), the top's
registers came to 512 to 545 ps against the lanes' mean of 513 ps, and the overflow fell to 55 tracks. A
trial with no skew spent on purpose (GT5b, a bound of 0 on it) gave GT5's tree exactly, and was dropped.

In GT5 the routed repair, which keeps 8 ps of hold in hand, padded the payload inputs with eleven delay
cells (305 ps at SS) and their setup missed by 18.4 ps. The registers of the input station are clocked
45 ps before the ports' reference at SS and 92 ps after it at FF, because their tree is mostly wire while
the reference, the mean of every level, is mostly cells. With 3 ps kept in hand (GT6), the top met setup by
14.9 ps and hold by 0.9 ps alone.

Flat trials
-----------

``signoff/flat/flat.py`` with ``--layout`` for each level's final DEF (parasitics extracted by the script),
``--view`` for the partitions' abstracts that the top was placed with, and the grade's constraints:

====== ============= ================== ===================== ==================================================
run    layouts       setup SS (ps)      hold FF (ps)          worst
====== ============= ================== ===================== ==================================================
FT1    GT1 at global -6.2 (estimated)   -75.0 (estimated)     a trial of the script's estimates, not judged
       route
FT4    GT6, GP6, GP4 -10.5, 1 endpoint  -6.5, 51 endpoints    setup: ``u_lane0/row_q[87]`` to row station
                                                              quarter 0; hold: payload inputs into the input
                                                              station
FT5    GT7, GP6, GP4 +26.5              -6.5, 1 endpoint      hold: ``pay_data[270]`` into the input station
FT6    GT8, GP6, GP4 +30.7              +1.8                  FLAT TIMING PASS, both modes
FT7    GT9, GP6, GP7 +13.0              +1.1, shift +0.1      FLAT TIMING PASS; figures pass, skew 76.7 ps
FT8    GT10, GP6,    +16.4              -1.4, 10 endpoints    hold: payload inputs into the input station
       GP7
FT9    GT11, GP6,    +13.1              +1.6, shift -0.4      shift hold: ``scan_in[1]`` into the input station
       GP7
FT10   SE2, GP6,     +10.9              +0.8, shift +0.8      FLAT TIMING PASS, both modes; figures pass
       GP7
FT11   GT13 (SE3),   +13.1              +1.65, shift +1.65    FLAT TIMING PASS, both modes; figures pass
       GP6, GP7
FT12   SE4 (GT14),   +13.1              +1.65, shift +1.65    FLAT TIMING PASS, both modes
       GP6, GP7
====== ============= ================== ===================== ==================================================

FT4 meets every crossing but the one row station bit: ``set_data`` to ``pay_q`` has +39.5 ps, against
-51.7 ps in the speed grade study's SG3, and the mesh, the reset and the zeroing paths meet. Shift mode
meets setup, and its hold is that of the functional mode.

In FT5 the row station bit met (+26.5 ps) once the top had the lane of GP6, and a single payload input,
``pay_data[270]``, missed hold at FF by 6.5 ps, with the next at +0.6 ps and every input's setup at SS at
+38.6 ps or more. The top alone had passed it: it reads the ports' reference from the partitions' views,
and finds up to 7.4 ps more hold at FF than flat timing. GT8 therefore keeps 8 ps more hold in hand at the
input station's clock pins in the routed repair (``before_routed_repair`` in ``flow/grade/top.tcl``), and
FT6 passes. GT8's top is GT7's to the global route; its final DEF is byte for byte that of a second build
from the committed scripts.

The flat run of the whole sign-off runs on GT8's layouts (FL9) equalled FT6, but the clock figures failed
one: the worst register pair had 104.1 ps of skew against the specification's 100 ps, the top's
``u_clkrst.gearbox_rst_q`` to the gearbox's ``u_control.set_restart``, which the gearbox clocks two buffers
ahead of its tree for adv's sake (45 ps before the gearbox's mean). GP7 clocks adv's registers one buffer
ahead and gives adv 28 ps more inside the gearbox (budget 660 ps, the top's wire having met with 90 ps in
hand in FT4), and with it FT7 passes with every figure (skew 76.7 ps, insertion 533.8 ps). The top alone
then had +4.0 ps on a row station bit, which flat timing sees at +13.0 ps.

The whole sign-off run of GT9 (S10-top) failed one electrical item: ``scan_en`` reached ``u_lane0`` with a
slew of 304.7 ps against the lane's limit of 274.6 ps. ``scan_en`` is under case analysis in both modes, so
only the placement's design rule repair buffers it; GT10 makes the buffer that drives each partition's
``scan_en`` pin a BUFx12f after that repair. With GP7's gearbox the ports' reference moved, and 8 ps more of
hold at the input station was no longer enough (FT8, -1.4 ps at FF on ten payload inputs): GT11 keeps 12
ps more, and FT9 passes the functional mode, but shift mode missed by 0.4 ps on ``scan_in[1]`` into the
input station, whose hold the shift-mode repair sets before the global route. GT12 keeps the same 12 ps in
that repair, and missed setup by 69.7 ps: the flip-flops' hold checks take the clock pin's uncertainty for
D and SI alike, and shift mode times the payload ports too, so the repair padded the functional inputs as
well. GT12 was dropped and GT11 built again from the committed scripts; its shift-mode miss of 0.4 ps stays
open.

GT13 closes that miss on the routed layout, as an ECO stage of the flow (``13_shift_eco``,
``flow/grade/shift_eco.tcl``, between the route and the final stage). The scan inputs' delays count from
the mean clock arrival of the registers, which flat timing takes over every register of the die and the
top alone over its own and the partitions' views: on ``scan_in[1]`` into ``u_in_station.data_q[349]/SI``
hold at FF read -0.43 ps flat (FL10), +8.1 ps in the sign-off's top alone (S11-top) and +13.9 ps in the
stage's own session with both corners loaded. The stage reads the shift-mode constraints, sets the scan
inputs' minimum delay 20 ps below the constraint, against the same references, and repairs hold on
extracted wires. Three trials, each from GT11's routed layout (named E1 to E3 in the messages of commits
43bbc90 to bbc54b8):

- SE1 used the routed repair of the route stage, whose design-rule pass, run in shift mode, inserted 88
  buffers in 70 nets and resized 35 cells, among them chains of small buffers on a mesh link, and that link
  missed setup by 300.7 ps in the final stage's functional report. Dropped; the stage now repairs hold alone
  (no design-rule pass, no second route on faster layers; ``tools/routed_hold_repair.tcl``).
- SE2, 3 ps in hand: 46 hold cells and 18 resized cells. Flat timing (FT10) passes both modes, shift-mode
  hold at FF from -0.43 to +0.8 ps, but 34 of the hold cells went on coded-row bits into the output station,
  which flat timing reads at +7 ps or more, and the router's second pass moved the clock arrivals: the
  register nearest the mean arrival, which the ports count from, became ``u_lane0/row_q[45]``, 0.87 ps
  earlier, and the payload inputs lost 0.85 ps of hold at FF and 2.2 ps of setup at SS with their cells and
  delays unchanged. Signed off as S12-top (below) and dropped for SE3.
- SE3, no margin beyond the 20 ps, kept as GT13: in the stage's session every other path meets hold at FF in
  shift mode by 3.09 ps or more before the repair; the repair found 3 endpoints (from ``scan_in[0]``,
  ``scan_in[1]`` and ``scan_in[14]``) and inserted 22 hold cells and resized 16 cells. 18 of the hold cells
  and 14 of the resized buffers are on coded-row bits into the output station, which no report of the stage
  shows near a hold miss. The cause, found in SE4: the repair by default keeps slack in hand at ends that
  already meet the hold margin, beyond the three that miss. The top alone stays at +2.1 / +3.7 ps. Flat timing (FT11) passes both modes with
  FT9's functional figures exactly (setup +13.1 ps at SS, hold +1.65 ps at FF, the same reference
  register), and shift-mode hold at FF is +1.65 ps, now on the payload inputs as in the functional mode.

- SE4, kept as GT14: SE3 with the repair mending only the ends that miss the margin (the router's option
  for that, ``tools/routed_hold_repair.tcl``). It found the same 3 endpoints (-10.9 ps worst, -24.0 ps
  total, on the router's own extraction inside the repair) and inserted 3 hold buffers, one into the SI pin
  of each chain's first register (``u_in_station.data_q[349]``, ``u_regs.u_counters.count_q[113]``,
  ``u_regs.u_bus.copies[51]``), with no cell resized and the same final worst slack as SE3 (+1.0 ps on the
  repair's extraction). The 19 other buffers and 16 resized cells of SE3 had gone to ends that met hold.
  The coded-row bus carries 18 repeaters fewer (3,444, bus plan written from GT14). Flat timing (FT12)
  gives FT11's worst figures (setup +13.1 ps at SS, hold +1.65 ps at FF in both modes); the coded-row bits
  of lane 2 that SE3 had padded read +27.5 ps at FF, and their setup at SS is 0.01 to 0.03 ps better.

The stage's own reports had read placement estimates: the extraction reaches the timer only as SPEF
written and read back (as the final stage does), and the stage had not done that, so the +13.9 ps of the
stage's session above and the 3.09 ps of SE3 came from estimates. From SE4 on the stage's reports read its
extraction back, one read a corner:
``scan_in[1]`` into ``u_in_station.data_q[349]/SI`` had +9.1 ps at FF before the repair (against +8.1 ps in
the sign-off's top alone and -0.43 ps flat), and every other path +3.7 ps or more. The 20 ps taken off the
scan inputs' minimum delay thus cover a gap of 9.5 ps between the stage and flat timing on that path. The
repair runs on its own extraction either way, and SE4's layout was byte for byte the same with and without
the reports' change (a first form of it, with the extraction handed to the timer by an option of the layout
tool, gave the same reports to the digit and was replaced at the next commit, since the flow's scripts use
OpenROAD's commands only).

GT13's and GT14's stages up to the route are GT11's, built again from the committed scripts: the payload
paths' cells and delays in FT11 equal FT9's, and the stage's output is byte for byte the same when built
twice (GT13 was rebuilt by the trial folder's own run of the stage, SE3 again, before SE4).

Before GT8, the payload inputs had no window left in flat timing. The worst input meets setup by 16.0 ps at SS, and
the worst misses hold by 6.5 ps at FF; the delay cells that hold needs cost about 2.5 times their FF
delay at SS. The top alone reads the ports' reference from the partitions' views and finds 7.4 ps more
hold at FF than flat timing does, which is why its repair stopped short. This is the limit that the speed
grade study named (its section Highest clock), now measured on a layout.

Sign-off runs
-------------

The whole sign-off runs with ``--record`` were made on the layouts GP6 (S9-lane, commit 3ab2b18), GP7
(S10-gearbox, c7b68bf) and GT11 (S11-top, 2b52422). Each says SIGNOFF OPEN: every check passes but bench,
coverage, mutants and the gate-level runs, which are open on the ``tool:`` rows of ``tb/pending`` for the
two bench entries that the sign-off's simulator mis-schedules, and the top's levels, which stays open
while its partitions are. The top passes ``frozen`` against release 1.3's final layout, ``electrical``
(which S10-top on GT9 had failed) and the drop check at 2.38% against 2.5%. Setup and hold alone are
+4.1 / +8.4 ps (lane), +29.3 / +6.1 ps (gearbox) and +10.6 / +3.2 ps (top). Flat timing of these three runs (FL10, ``make grade-flat-timing``) gives FT9's figures exactly: every
functional and shift setup and the functional hold pass, shift-mode hold at FF misses by 0.4 ps on
``scan_in[1]``, and every clock, area and floorplan figure passes (``make grade-figures``: insertion
534.9 ps, worst pair 75.9 ps).

The top was signed off again on SE2 (S12-top, commit 0652793, with the lane's S9-lane and the gearbox's
S10-gearbox): SIGNOFF OPEN with 25 checks passed, the same open checks as S11-top (bench, coverage,
mutants and gate-level runs on the ``tool:`` rows, and levels while the partitions are open); setup +10.1
ps, hold +3.2 ps, IR drop 2.38%, 32,855 placed cells, and ``frozen``, ``electrical``, ``drc`` and ``lvs``
pass. Flat timing of S9-lane, S10-gearbox and S12-top (FL11) gave FT10's figures, FLAT TIMING PASS, and the
figures passed. The bus plan check then failed, as it should: SE2's hold cells changed the repeater counts of
one mesh link and of the coded-row bus against the plan written from GT11.

GT13 was signed off as S13-top (commit 976cfb7): SIGNOFF OPEN with 25 checks passed and the same open
checks; setup +10.1 ps, hold +3.2 ps, IR drop 2.38%, 32,831 placed cells (22 more than S11-top),
``frozen``, ``electrical``, ``drc`` and ``lvs`` pass. Every project check of ``make signoff-checks-2.0``
passes on S9-lane, S10-gearbox and S13-top (FL12): flat timing equals FT11 (setup +13.1 ps at SS, hold
+1.65 ps at FF in each mode, shift setup +214.8 ps at SS), the figures pass (17 of 17; insertion 534.9 ps,
worst pair 75.9 ps, hold buffers at most 6.6%), scan (top 14 x 387 to 388 and 1 x 151), reset, spare
figures (top 1.95%), the bus plan written from GT13, the bench latencies, the stand-in, the grade checks
and their mutants.

GT14 went through the whole sign-off run S15-top (commit 972435d): SIGNOFF OPEN with 26 checks passed and the same open checks
as S13-top; setup +10.6 ps, hold +3.2 ps, IR drop 2.38%, 32,812 placed cells (19 fewer than S13-top),
``frozen``, ``electrical``, ``drc`` and ``lvs`` pass. It ran without ``--record``, so its ``record`` check
compared its figures with S13-top's in ``runs/signoff.csv`` and passed (S13-top, which wrote them, had it
not applicable); a second run with ``--only slack,size,routing,power,design --record`` then wrote the
figures that moved (setup slack, wire length, power). Every project check of ``make signoff-checks-2.0``
passes on S9-lane, S10-gearbox and S15-top (FL13, at 0cedc5c, with the bus plan written from GT14): its
flat timing summaries are byte for byte FT12's, the figures pass (17 of 17; insertion 534.9 ps, worst pair
75.9 ps, hold buffers top 4.9%, lane 6.6%, gearbox 4.8%), and scan, reset, spare figures, bus plan, bench
latencies, the stand-in, the grade checks and their mutants pass.

The lane's configuration was run with ``--release`` once (RL1, commit c85a7e6, on GP6): SIGNOFF FAIL with
24 checks passed and bench, coverage, mutants and the gate-level runs failed, the two bench entries that
the sign-off's simulator mis-schedules, since ``--release`` takes no pending row. The gearbox's
configuration gave the same (RL2, commit 0cedc5c, on GP7): SIGNOFF FAIL with 23 checks passed and the same
four failed. This is the release bar that the ``tool:`` rows hold.

Not run or not checked
----------------------

The shift-mode miss of GT11 was closed by the scripted ECO stage of GT13; every other fix went into the
next run. GT2 to GT4 were stopped or judged at the stage named and not routed to the end where the table
says so. The ECO stage's padding of 18 coded-row bits in SE3 was traced to the repair's default of keeping
slack in hand at ends that meet hold, and removed in SE4. The repair's own extraction agrees with the
stage's on the worst end (-10.916 ps in the repair, +9.08 ps less the 20 ps offset in the stage's report);
its other ends were not compared. The ECO stage was
not tried with the partitions' views written again, since the partitions did not change. The lane's and the gearbox's
configurations were run with ``--release`` in this checkout (RL1, RL2), and all three on the release's
fresh clone (RL3 to RL5, release record).
