Flat timing and figures
=======================

Run F1, at commit ab2e4a5, read the whole sign-off runs L5, B3 and T7 (final netlists and their extracted
parasitics, each partition's read once under every instance) and timed the top flat with the
partitions as netlists, one session for each mode and corner (``make flat-timing figures``).

=========== ======== =============== =============== ===============
mode        corner   setup WNS (ps)  hold WNS (ps)   failing ends
=========== ======== =============== =============== ===============
func        slow     +52.6           +30.7           0
func        fast     +302.8          +6.2            0
shift       slow     +337.4          +30.7           0
shift       fast     +633.4          +6.2            0
=========== ======== =============== =============== ===============

The worst setup path that crosses a boundary runs from lane 3's ``hist_out_q`` to station A of link
3 to 2 (+65.4 ps). The 17 mesh inputs that the lane alone misses by 7.8 ps against its 700 ps budget meet
flat, because the top delivers them earlier than the budget assumes.

::

    func   slow   setup     65.4  via u_lane3  u_lane3/hist_out_q[154]$_SDFF_PP0_/QN -> u_mesh.u_link_3_2.station_a[26]$_SDFF_PP0_/D
    func   fast   hold      21.9  via u_lane3  u_lane3/row_q[92]$_SDFF_PP0_/QN -> u_out_station.gen_full_set.gen_quarter[3].quarter_q[92]$_DFF_P_/D
    FLAT TIMING PASS

Figures from the slow functional session:

=========================================== ====================== ========= ======
figure                                      measured               limit     result
=========================================== ====================== ========= ======
clock insertion, corner pin to flop or bank 519.5 ps               595 ps    pass
clock skew, worst pair                      89.9 ps                100 ps    pass
partition clock pins matched                8.0 ps                 10 ps     pass
top registers against the lanes' mean       20.8 ps                15 ps     fail
gearbox registers against the lanes' mean   7.0 ps                 10 ps     pass
hold buffer area, top / lane / gearbox      4.4 / 5.5 / 7.9%       under 8%  pass
SLVT share, top / lane / gearbox / die      1.5 / 0.8 / 1.8 / 1.3% 32%       pass
plain channels                              10.0 to 10.2 um        12 um     pass
die aspect, 392.3 x 116.6 um                3.36 : 1               about 3:1 pass
=========================================== ====================== ========= ======

The 15 ps of the top registers and the 10 ps of the partition pins are the plan's nominal skew budgets,
which add up to the specification's 100 ps; the flat skew itself is within its limit. The aspect band
that the script holds the die to (2.5 to 3.5) stands for the specification's "about 3:1". Each
partition's own clock insertion (lane 255 ps, gearbox 241 ps, from their sign-off runs) is over the plan's
240 ps, which no script judges, while the flat insertion meets the specification's 595 ps.

Run F2
------

F2 is flat timing and the figures on the whole sign-off runs L11, B7 and T10 (commit 2fdb1ed), after the
bit-level interleave, the taller outline, the top's new clock taps and the new grid. Timing passes in both
modes at both corners; the figures fail on the clock skew.

====== ====== ============ ============
mode   corner setup (ps)   hold (ps)
====== ====== ============ ============
func   SS     +29.1        +32.6
func   FF     +290.1       +4.0
shift  SS     +363.5       +31.1
shift  FF     +646.6       +4.0
====== ====== ============ ============

::

    clock insertion, corner pin to any flop or bank                  528.1 ps  <= 595 ps   PASS
    clock skew, worst pair                                           113.4 ps  <= 100 ps   FAIL
    partition clock pins matched                                      18.8 ps  <= 10 ps    FAIL
    gearbox registers against the lanes' mean                         43.0 ps  <= 10 ps    FAIL
    worst pair: u_gearbox/u_pack.set_data[505]$_DFF_P_/QN to u_lane2/pay_q[61]$_SDFF_PP0_/D

The gearbox's registers have a mean insertion of 520.5 ps against 465.9 to 487.5 ps in the lanes. Its own
tree grew after its chains were ordered by clock branch on the taller outline (runs B6 and B7), while the
top's taps for the partition pins were chosen against the lanes and the gearbox's earlier view. No run
has fixed this yet. The worst setup path across a boundary is lane 3's ``hist_out`` into station A of link
3 to 0 (+29.1 ps), and the worst port group of each partition is in the specification (Port budgets).

Run F3
------

F3 is flat timing and the figures (``make -k flat-timing figures``) on the whole sign-off runs L11, B7 and
T11, the top of commit 868c61e with the gearbox's pin on its own tap (clock tree record, Gearbox pin).
Timing passes in both modes at both corners, and all 17 figures pass.

====== ====== ============ ============
mode   corner setup (ps)   hold (ps)
====== ====== ============ ============
func   SS     +27.2        +32.6
func   FF     +299.9       +4.8
shift  SS     +369.9       +30.9
shift  FF     +655.1       +4.6
====== ====== ============ ============

::

    clock insertion, corner pin to any flop or bank                  518.3 ps  <= 595 ps   PASS
    clock skew, worst pair                                            90.8 ps  <= 100 ps   PASS
    lane clock pins matched                                            2.0 ps  <= 10 ps    PASS
    top registers against the lanes' mean                              6.2 ps  <= 15 ps    PASS
    gearbox registers against the lanes' mean                          4.8 ps  <= 10 ps    PASS
    FIGURES PASS: 17 of 17 figures within their limits
    worst pair: u_regs.u_control.enable_q$_SDFFE_PP0P_/QN to u_gearbox/u_control.set_restart$_SDFF_PP0_/D

The worst setup path across a boundary is a lane's ``row_*`` into the east strip's output stations
(+27.2 ps), since the lanes are now clocked about 20 ps later than in F2 while the top's registers stay
at the lanes' mean. The worst hold at FF lies inside the top: in the functional mode (+4.8 ps) on a scan
link between two mesh stations, in shift mode (+4.6 ps) from ``scan_in[1]`` into the first register of its
chain in the west strip. The figures of F3 equal those of the trial run K8 on
the same layout. The same scripts on a clean checkout of 868c61e, in ``make signoff`` (run S1), gave the
same figures, and so did ``make signoff`` on a fresh clone of commit 37c4503, run S3 of release 1.0, in all
eight timing figures and all 17 figures (release record).
