Top clock tree
==============

Runs K0 and K1. K0 is flat timing with the figures script on the routed layouts of T7, L6 and B3 at commit
1a07a1d, whose top scripts are those of T7. Its figures equal those of F1 to the tenth of a ps, with the
parasitics extracted from the layouts rather than taken from the whole sign-off runs. K1 is the top
rebuilt from the clock tree to GDS at commit 1ecc914 on the same partition layouts, with flat timing and
figures and ``signoff run signoff/ofec_top.toml --only clocks,slack``.

Late branch
-----------

In K0, 67 of the top's 5,405 registers arrive 33 to 35 ps after the mean of the top's registers, and all
others within -24 to +11 ps of it: the 64 registers of station A of link 2 to 3 and ``u_clkrst.lane_rst_q[1]`` to ``[3]``. They
hang on the tap of the band under lanes 2 and 3, whose sinks are 28 of the mesh's clock gates and four
free registers (``top_rst_q`` at x = 224 um, the three ``lane_rst_q`` at 362 to 368 um). The gates' own
trees take 90 to 120 ps, so the tree builder clocked the free registers through a delay branch. It put
that branch's buffers at x = 225 um and reached the registers under lane 3 from there, and hung the gate of
station A of link 2 to 3 (x = 309 um) on the same branch:

::

    clkbuf_4_6__f_clk_registers_218319/Y   BUFx6f    (225.3, 4.6)  fo 2  wire  87 um
    clkbuf_leaf_9_clk_registers_218319/Y   BUFx4f    (309.4, 4.0)  -> u_link_2_3.u_gate_a.u_icg/CLK   412.0 ps
    clkbuf_6_0__f_clk_registers_218319/Y   BUFx12f   (224.9, 6.5)  fo 4  wire 156 um
    clkbuf_leaf_25_clk_registers_218319/Y  BUFx8     (361.2, 6.2)  -> lane_rst_q[1]/CLK               507.4 ps

The other gates of that tap see their clock at 346 to 379 ps. The branch was late on every estimate, not
only after extraction: the clock stage's own report gave the tap 525 to 623 ps with a mean of 539 ps, and
the tree builder reported 93 ps of skew for that tap alone (CTS-0912), against 7 to 15 ps for the others.
The global route's estimate still had it 76 ps late, and the route stage's choice of threshold for the
whole tap could not take 35 ps out of one branch.

The fix gives each lane's band a tap of its own, so the tree builder's delay branches stay within one lane's band of 66 um.
The bounds are the lanes' west edges and lane 3's east edge, read from the floorplan, and each tap hangs on
the trunk of its side of the spine's end. The lane rebuilt taller keeps the same bounds by query.

Top registers against the lanes
-------------------------------

The 20.8 ps of K0 is not the late branch, which moves the top's mean by less than 1 ps. The top registers'
mean came 20.8 ps before the lanes' registers. The flow aimed the register taps at the lanes' pins plus
the first value of the ``max_clock_tree_path`` arc of the lane's view (259.2 ps), which holds at a sharp
edge. The partition taps bring 42 to 62 ps of slew to the lanes' pins, and at that slew the arc gives
273.8 to 278.6 ps, within 1.5 ps of the 274.3 to 280.1 ps that flat timing finds behind each pin. The
flow now reads the arc at the slew on each pin, so the taps aim 18 ps later.

Results
-------

Flat timing and figures, at SS with the 5% derates:

::

    clock insertion, corner pin to any flop or bank                  516.9 ps  <= 595 ps     PASS
    clock skew, worst pair                                            72.7 ps  <= 100 ps     PASS
    partition clock pins matched                                       9.1 ps  <= 10 ps      PASS
    top registers against the lanes' mean                              1.6 ps  <= 15 ps      PASS
    gearbox registers against the lanes' mean                          8.5 ps  <= 10 ps      PASS
    FIGURES PASS: 17 of 17 figures within their limits

Sign-off, K1:

::

    PASS  slack        42 of 42 items passed, 89 s
    PASS  clocks       16 of 16 items passed, 346 s
    figures: period_ns=0.941 setup_slack_ns=0.083043 hold_slack_ns=0.007452

=============================================== ================ ================
figure                                          K0               K1
=============================================== ================ ================
flat insertion, worst flop or bank              519.5 ps         516.9 ps
flat skew, worst pair                           89.9 ps          72.7 ps
flat partition pins matched                     8.0 ps           9.1 ps
flat top registers against the lanes' mean      20.8 ps          1.6 ps
flat gearbox registers against the lanes' mean  7.0 ps           8.5 ps
flat setup WNS, SS (inside the lanes)           +52.6 ps         +52.6 ps
flat worst setup across a boundary, SS          +65.4 ps         +90.7 ps
flat hold WNS, SS / FF                          +30.7 / +6.2 ps  +30.7 / +6.9 ps
top registers more than 25 ps late              67               0
top registers against the lanes' mean, flow     -39.0 to +16.4   -7.1 to +18.7
sign-off setup / hold slack                     +56.7 / +6.2 ps  +83.0 / +7.5 ps
sign-off port skew                              12.9 ps          10.0 ps
top hold cells                                  2,598            2,552
top cell area                                   4,470.6 um2      4,457.6 um2
=============================================== ================ ================

The flow's figures are extracted at SS in the final stage (``reports/14_clock_balance.txt``), with the
lanes' leaves taken at each pin's slew for both columns. The sign-off figures of K0 are those of the whole
run T7 on the same layout.

The split of the insertion between top and partitions in the specification was re-derived from these
trees (specification, Clock tree): 235 ps to the partition pins, 285 ps inside a partition at the top
and 260 ps in its own run, where the lane's 255 ps and the gearbox's 241 ps had missed the first 240 ps.
The partition flow is unchanged.

Thresholds after the route
--------------------------

K1 left the partition pins 9.1 ps apart, because the route stage chose each partition tap's threshold in
turn: lane 2's tap kept R before the east tap went to L. K2 (commit 4819db5) chose the three together for
the least of the pins' spread and the top registers' gap, and the gearbox then came 12.7 ps early in flat
timing (FAIL). K3 (commit 92f63d8) weighs the pins' spread, the gearbox's leaf and the top registers' mean
each against its budget (10, 10 and 15 ps).

=============================================== ============== ============== ==============
flat figure                                     K1             K2             K3
=============================================== ============== ============== ==============
clock insertion, worst flop or bank             516.9 ps       516.9 ps       516.9 ps
clock skew, worst pair                          72.7 ps        75.6 ps        72.7 ps
partition clock pins matched                    9.1 ps         8.2 ps         9.4 ps
top registers against the lanes' mean           1.6 ps         1.2 ps         1.9 ps
gearbox registers against the lanes' mean       8.5 ps         12.7 ps        4.5 ps
hold WNS, FF                                    +6.9 ps        +5.7 ps        +6.9 ps
sign-off setup / hold slack                     +83.0 / +7.5                  +74.3 / +7.5
=============================================== ============== ============== ==============

K3 passes the sign-off's slack and clocks checks (42 and 16 items). The flow's estimate of the pins'
spread (8.3 ps) reads about 1 ps under flat timing's, and in K3 lane 2's registers come 12 ps before
the other lanes', where in K1 the lanes' registers lay within 4.5 ps. The figures elsewhere in this
record are those of K1.

Not checked
-----------

K1 has had no whole sign-off run, so its routing, DRC, LVS, antennas, equivalence, supply drop and bench
on the final netlist are not judged, and the README's sign-off figures remain those of T7. The GDS was
streamed but not checked. The last global route of K1 ended with one track over the adjusted capacity on
M6 at lane 0's west edge, with free tracks left (T7 ended with none), and the detailed route had no
violations. The partition pins now match within 9.1 ps and the gearbox within 8.5 ps of the lanes, each
under its 10 ps budget by a thin margin. The lane is to be rebuilt with about 384 more flops, and both the
lane's own insertion and these figures have to be measured again on it.

Gearbox pin
-----------

Runs K4 to K8 rebuild the top from the clock tree to its final stage on the partitions' layouts of runs L11
and B7, each judged by flat timing and the figures script (``flat.py --layout ofec_top=build/top/14_final.def``
on the partitions' whole sign-off runs). K5 was also judged by ``signoff run signoff/ofec_top.toml --only
slack,clocks``.

Cause. In flat timing of run F2 the gearbox's registers came 43.0 ps after the lanes' mean and the worst
pair was 113.4 ps. The gearbox's tree is longer than a lane's: 5,962 registers, most of them behind four
gated queue entries that each span the partition, against 1,736 in a lane. Its view's
``max_clock_tree_path`` arc is 282.2 ps at a sharp edge against the lane's 240.9 ps, and its own run puts
the registers' mean at 277.7 ps against the lane's 231.8 ps (B7 and L11, flow reports at SS). Its path
runs two buffers, a leaf driver, the clock gate and three levels behind it. The gearbox shared the west tap
with lane 0, so the top could not clock its pin earlier than lane 0's: the thresholds chosen after the
route traded the two budgets against each other and left the lanes' pins 16.7 ps apart and the gearbox 43
ps late.

Fix. The gearbox's pin gets a tap of its own, fed from the spine ahead of the middle buffer, where the
spine passes nearest the gearbox, and lane 0 keeps the west tap alone. The specification's budgets follow
(Clock tree): the lanes' pins are matched, and the gearbox's pin is clocked by the difference of the
trees, so that its registers meet the lanes'. The figures script now judges the lanes' pins rather than
all five; on the layouts of F2 it reads 16.7 ps and fails.

========= =================================================================================================
run       change and what it showed
========= =================================================================================================
K4        own tap for the gearbox on the spine, no delay cells: on the global route's estimates the
          gearbox's leaf came 55.6 ps before the lanes' mean at the smallest tap size, and lane 0's pin,
          alone on its tap, 31 ps before lanes 1 and 3. Stopped in the detailed route.
K5        partition taps take BUFx2 cells to the latest lane pin, the gearbox's to the lanes' mean leaf
          (two, one, two and four): flat skew 87.1 ps, gearbox +9.0 ps, lane pins 2.2 ps, all figures pass;
          but flat hold at FF +0.2 ps and sign-off slack +7.4 / +0.23 ps. The thresholds chosen after
          the repair on extracted wires had moved the top's worst hold from +7.2 to +1.9 ps in the flow.
K6        thresholds chosen before that repair only, and the gearbox aimed 6 ps early: flat setup +28.5,
          hold FF +5.4 ps, but the repair's new wires moved the clock, and the gearbox came 18.9 ps late
          (FAIL).
K7        thresholds chosen before and after the repair: gearbox +4.5 ps, skew 91.2 ps, figures pass;
          flat hold at FF -0.1 ps on a scan link between two mesh stations (FAIL).
K8        the top's routed hold margin from 3 to 8 ps: all 17 figures pass, flat hold at FF +4.8 ps.
========= =================================================================================================

The flow's own estimate of the gearbox against the lanes differs from flat timing by 11.2, 11.3 and 11.3 ps
in K5, K6 and K7, because the flow reads each partition's leaf from its arc while the figures take its
registers' mean with derates. The gearbox aims 6 ps early, not 11: the worst pair of the die is the top's
enable register into the gearbox's adv registers, which its own tree clocks two levels early, and that
pair widens with every ps the gearbox is clocked earlier (87.1 ps at +9.0 in K5, 91.2 ps at +4.5 in K7).

Flat timing and figures, run K8 (commit 868c61e), at SS with the derates:

=============================================== ============ ============ ============
figure                                          F2           K5           K8
=============================================== ============ ============ ============
clock insertion, worst flop or bank             528.1 ps     518.7 ps     518.3 ps
clock skew, worst pair                          113.4 ps     87.1 ps      90.8 ps
lane clock pins matched                         16.7 ps      2.2 ps       2.0 ps
gearbox registers against the lanes' mean       43.0 ps      9.0 ps       4.8 ps
top registers against the lanes' mean           6.6 ps       6.3 ps       6.2 ps
flat setup WNS, SS                              +29.1 ps     +8.4 ps      +27.2 ps
flat hold WNS, SS / FF                          +32.6 / +4.0 +32.6 / +0.2 +32.6 / +4.8
hold cells, top                                 4.7%         4.7%         4.8%
=============================================== ============ ============ ============

Not checked here: K4 to K8 had no whole sign-off run; that of the K8 layout is run T11.
