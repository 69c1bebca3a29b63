Release 1.3: the REVISION register by a metal-only ECO
======================================================

Release 1.3 adds the read-only REVISION register (interface specification, Registers) in metal alone, on
release 1.2's routed top (``build/spares/ofec_top/14_final.odb``), from 17 of its spare cells. Every cell,
fill included, keeps its released place, and the partitions are those of release 1.2. The plan is the
specification's section Use of the spares in release 1.3, with ``flow/revision/plan.toml``, and the stage
is ``flow/revision/`` (``make revision``, in ``build/revision``).

Plan
----

The plan, the release 1.3 top's sign-off configuration (``signoff/ofec_top_revision.toml``) and its goals
were committed at 123f296, before the stage's first try. The goals have not moved since. One part of the
plan was wrong and was changed after the first try: it kept M1 in ``[frozen]``, and every new V1 lands a
pad on M1 (try Z1 below, commit 4156795).

A first mapping took the cells from g30, g32 and g35, the groups nearest the register block. The spare
figures computed on release 1.2's top with that list put west-strip registers 99.5 um (south of 110 um)
and 106.8 um (north end) from their nearest complete group, g04 in the station band, because those three
are the strip's only groups. The plan therefore takes all 17 cells from g35 and g32 and leaves g30 whole,
which keeps every region within its release 1.2 reach. This was settled before the plan was committed.

=================== ============== ============================================= =============
spare               group and type function                                      distance (um)
=================== ============== ============================================= =============
``spare_g35_nor2``  g35 NOR2x1     ``haddr[10:9]`` zero                          6.0
``spare_g35_aoi21`` g35 AOI21x1    ``haddr[11]``, ``haddr[8]`` zero              5.6 to 5.9
``spare_g35_oai21`` g35 OAI21x1    ``haddr[7:6]`` zero (B on the high tie)       2.2 to 5.6
``spare_g32_nor2``  g32 NOR2x1     ``hwrite``, ``haddr[2]`` zero                 8.7 to 10.3
``spare_g32_aoi21`` g32 AOI21x1    ``haddr[4:3]`` zero                           10.1 to 10.4
``spare_g35_oa211`` g35 OA211x2    ``haddr[11:6]`` zero                          new nets
``spare_g32_ao32``  g32 AO32x1     a read with ``haddr[5:2]`` = 1000             7.6
``spare_g32_oa211`` g32 OA211x2    ``hsel``, ``htrans[1]``, ``haddr[11:6]`` zero 6.9 to 8.1
``spare_g35_ao32``  g35 AO32x1     hold multiplexer on ``hready``                7.6 to 15.5
``spare_g32_ao21``  g32 AO21x1     clear by ``hresetn``                          6.1
``spare_g35_flop0`` g35 SDFHx1     the register ``phase_revision``               1.9 to 25.5
``spare_g35_inv1``  g35 INVx1      the register's value from ``QN``              new net
``spare_g35_ao21``  g35 AO21x1     OR into ``hrdata[0]``                         1.9
``spare_g35_inv3``  g35 INVx3      ``hrdata[8]`` drive net inverted              4.8
``spare_g35_nand2`` g35 NAND2x1    OR into ``hrdata[8]``                         new nets
``spare_g32_inv1``  g32 INVx1      ``hrdata[9]`` drive net inverted              10.4
``spare_g32_nand2`` g32 NAND2x1    OR into ``hrdata[9]``                         new nets
=================== ============== ============================================= =============

The register's clock is ``clknet_leaf_6_hclk``, and it joins the hclk chain between
``u_regs.u_bus.phase_write`` and ``u_regs.u_bus.phase_mapped`` (``build/revision/plan.txt``). The hold
cell ``spare_g35_hold`` was not needed.

Stage
-----

``patch.py`` finds the plan's nets by query and writes the connections, ``edit.tcl`` makes them in the
released database and clears ``dont_touch`` on the 17 cells, and ``wires.py prune`` deletes from each
touched net the elements of its DEF wiring that no longer join two of its pins. A via stays only while both
of its layers connect, so a via left on a cut pin goes even where a kept wire passes over it, and the step
fails if a cut pin is still reached or a kept pin is no longer joined. ``route.tcl`` then routes the 40
nets that gain pins in a scratch session in which every other net is held as special wiring: each new net
whole, and each touched net only between its anchor pin and its new pins. ``wires.py splice`` encodes each
net's kept elements and new branch into the changed database, and ``final.tcl`` writes the layout, netlist,
SPEF and timing.

========================== ==============================================================================
step                       result
========================== ==============================================================================
pruning                    108 elements deleted: all of the three drive nets' wiring (25), 31 of g32's
                           and 49 of g35's low tie net, 3 of the chain link
routing session            40 nets routed, 570 shapes added (291.5 um of wire: M2 4.3, M3 224.8, M4
                           62.4); 128 markers, all on pins that the session let go, 0 other
router check, final layout 0 violations
stage timing, slow / fast  setup +6.2 / +284.6 ps, hold +28.8 / +2.8 ps (release 1.2: +6.2 / +284.7 and
                           +32.5 / +6.4)
========================== ==============================================================================

The markers come from the session itself: a touched net's held wires still cover the pins that it lets
go, which the router takes as shorts and small areas. ``wires.py scratch-drc`` sets them aside and fails
on any other marker (seen once, on a copy of the report with a short between two routed nets added).

.. image:: pictures/revision_top.png
   :width: 300

The picture (``make revision``, ``build/revision/revision.png``) shows the west strip from 88 um to the
north edge: released cells in grey, the other spares in pink, the used spares in red, the new wires in blue
and the deleted pieces in orange. The long runs go down to the register block's hclk leaf, its chain link
and the inverted ``hready`` net.

Tries
-----

=== ================================================= ======================================================================
try what ran                                          result
=== ================================================= ======================================================================
Z1  the stage's first run                             pruning stopped: a via on a cut pin of ``spare_g32_low`` was kept
                                                      because a kept M2 wire passes over it, so a via now needs both its
                                                      layers joined; then 0 router violations, and the sign-off's ``frozen``
                                                      failed on M1 alone (42 new V1 pads), so M1 left the kept layers
Z2  ``--only frozen,goals``                           ``frozen`` 18 of 18; cells added, removed, moved and resized 0;
                                                      ``nets_rerouted`` 42 (goal at most 43)
Z3  ``--only`` equiv, rtl, structure, crossings, size all passed: the changed netlist equals the resynthesized patched RTL
                                                      and the patched RTL, with ``spare_g35_flop0`` matched to
                                                      ``phase_revision``
SR1 whole run                                         29 passed; ``design`` failed on 13 bench runs (at most 12), so the
                                                      revision run goes with the registers run
                                                      (``+test=registers,revision``); ``record`` had no row yet
=== ================================================= ======================================================================

Sign-off
--------

SR2 is the whole sign-off run of the release 1.3 top with ``--record``. Its figures against release 1.2's
(SP3):

==================================== ================ ================
figure                               SP3, release 1.2 SR2, release 1.3
==================================== ================ ================
setup, top alone (SS)                +21.4 ps         +21.4 ps
hold, top alone (FF)                 +4.8 ps          +1.8 ps
cells added, removed, moved, resized 629, 0, 0, 0     0, 0, 0, 0
nets rerouted                        37               42
wire length                          658,818 um       659,098 um
power (SS)                           182.56 mW        182.56 mW
timed endpoints                      30,383           30,387
==================================== ================ ================

The worst hold of the top alone is now the register's own input path from ``hresetn`` (port buffer,
``spare_g32_ao21``, D) at FF, +1.8 ps, where release 1.2's was a mesh register pair at +4.8 ps.

Flat timing
-----------

Flat timing F6 (``make flat-timing-revision``) times both levels at both corners in both modes with the
release 1.3 top, and reports the worst paths captured by each clock and into and out of the register.

============ ============================= ============================= =================================================
mode, corner F5, release 1.2, setup / hold F6, release 1.3, setup / hold cause of a difference
============ ============================= ============================= =================================================
func SS      +27.2 / +32.6                 +27.2 / +27.1                 hold: the register's ``hresetn`` input
func FF      +302.8 / +4.8                 +301.0 / +1.8                 hold: the same; setup: the clk reference register
shift SS     +369.2 / +31.8                +369.2 / +27.1                hold: the register's ``hresetn`` input
shift FF     +654.9 / +4.6                 +654.9 / +1.8                 hold: the register's ``hresetn`` input
============ ============================= ============================= =================================================

======================= ============== ===============
hclk, flat (ps)         F5             F6
======================= ============== ===============
func SS setup / hold    +517.7 / +37.1 +509.8 / +27.1
func FF setup / hold    +871.4 / +11.9 +868.5 / +1.8
into the register, SS   -              +922.1 / +27.1
into the register, FF   -              +1078.0 / +1.8
out of the register, SS -              +926.1 / +122.5
out of the register, FF -              +1085.0 / +55.9
======================= ============== ===============

The port budgets' reference registers, those nearest the mean clock arrival, moved with the new hclk
sink: at SS from ``u_regs.u_bus.copies[85]`` to ``copies[38]`` for hclk and from
``u_in_station.data_q[961]`` to ``u_gearbox/u_queue.g_entry[3].entry_q[935]`` for clk, and at FF from
``copies[99]`` to ``copies[116]`` and from ``u_lane2/stage1_payload_q[51]`` to
``u_lane1/g_piece[1].delay_q[62]``. The worst clk hold at FF is now the input port path ``pay_data[76]``,
which counts from the reference register: +5.3 ps in F5 and +4.0 ps in F6, while the worst register pair
stays at +4.8 ps. The F5 figures of hclk come from the same script on release 1.2's runs. The top's mean
hclk arrival in its timing views moved from 101.8 to 102.3 ps (slow), 75.1 to 75.4 ps (typical) and 59.5
to 59.7 ps (fast), and clk's did not move. At the register, at the end of its 25 um branch, the clock
arrives at 156.2 ps (SS) and 83.3 ps (FF), 3.7 and 3.5 ps after ``phase_mapped`` on the same leaf
(``build/revision/reports/14_final_register.txt``).

Checks
------

================ ====================================================================================
check            result
================ ====================================================================================
scan             ``make scan-check-revision``: chains 0 to 13 at 385 or 386 flip-flops as before,
                 chain 14 (hclk) 151, was 150; ``spare_g35_flop0`` is flip-flop 135 of 151; 73 spare
                 flip-flops off the chains, listed
four-state reset ``make reset-check-revision``: RESETX PASS on the patched RTL and on the release 1.3
                 netlists (16 clk and 2 hclk controls, 5 reads)
REVISION mutants ``make revision-mutants``: 140 mutants of the two new statements against the
                 revision run, 139 killed, the one equivalent (OR as XOR) explained in the top-level
                 testbench notes
spare figures    ``make spare-figures-1.3``: 538 spares and 74 ties, 1.93% of the cells, 35 of 37
                 groups complete, 5,556 registers; reach 52.7, 11.1, 19.5 and 13.4 um against the
                 limits 52.7, 11.1, 19.5 and 13.5; the same run with the register left off the used
                 list fails
DRC coverage     ``make revision-drc-coverage``: the whole run's draw checked all four windows that
                 the 695 boxes touch (c00r09 to c00r12: 570 added and 108 removed shapes, 17 used
                 cells), so no further draw was needed
================ ====================================================================================

Not run
-------

No DRC beyond the sign-off's sampled windows, and no timing beyond the two sign-off corners.
