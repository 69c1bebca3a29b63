Release history
===============

Each release of Crestline-OFEC is a named commit that is signed off on a fresh clone with an empty
``build`` folder. Release 1.0 is the encoder as designed, release 1.1 changes the counters by an ECO on its
routed top, release 1.2 adds spare cells to every level, release 1.3 adds the REVISION register in
metal alone from spare cells of the top, and release 2.0 is its 1.2 GHz grade, released without
sign-off on a fault of the sign-off command's simulator; after it the register block was changed. The
README gives the targets and open items of the project's sources. This page keeps the figures, runs and open items of every release, newest first.

Targets by release
------------------

Release 1.0's figures come from commit 868c61e (run T11 and flat run F3), whose layouts clean builds of
commits 868c61e, cc434d5, 37c4503 and 5d99cf4 (runs S1 to S4) rebuild byte for byte. The partitions' runs
L11 and B7 were made at commit 2fdb1ed, on layouts that those builds rebuild byte for byte too. Release
1.1's come from the ECO'd top's whole sign-off run E1 and flat run F4, on the layout that ``make eco``
builds from commit de61c4d on, and S4 rebuilt them byte for byte at commit 5d99cf4. Release 1.2's come from
the whole sign-off runs SP2 (lane and gearbox) and SP3 (top) and flat run F5, on the layouts that
``make spares`` builds from commit 894975a on, and S5 rebuilt them byte for byte at commit 516133c
(`spare cell record <spares.rst>`__).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
     - run
     - release 1.1 (ECO'd top)
     - run
     - release 1.2 (spare cells)
     - run
   * - setup at SS, 941 ps with 5% OCV, flat across both levels
     - 0 ps
     - +27.2 ps
     - F3
     - +27.2 ps
     - F4
     - +27.2 ps
     - F5
   * - hold at SS and FF, flat
     - 0 ps
     - +32.6 ps (SS), +4.8 ps (FF)
     - F3
     - +32.6 ps (SS), +3.9 ps (FF)
     - F4
     - +32.6 ps (SS), +4.8 ps (FF)
     - F5
   * - setup at SS, each level alone on its budgets
     - 0 ps
     - lane +20.3, gearbox +51.2, top +21.4
     - L11, B7, T11
     - top +21.4 (partitions unchanged)
     - E1
     - lane +20.2, gearbox +51.5, top +21.4
     - SP2, SP3
   * - hold, each level alone (worst corner)
     - 0 ps
     - lane +5.6, gearbox +7.6, top +4.8
     - L11, B7, T11
     - top +4.8
     - E1
     - lane +5.6, gearbox +7.6, top +4.8
     - SP2, SP3
   * - scan shift mode at 100 MHz, flat
     - 0 ps
     - setup +369.9, hold +4.6
     - F3
     - setup +369.3, hold +3.2
     - F4
     - setup +369.2, hold +4.6
     - F5
   * - clock insertion, corner pin to any flop or SRAM
     - 595 ps
     - 518.3 ps
     - F3
     - 519.2 ps
     - F4
     - 519.2 ps
     - F5
   * - clock skew
     - 100 ps
     - 90.8 ps
     - F3
     - 93.7 ps
     - F4
     - 93.7 ps
     - F5
   * - hold buffers
     - under 8% of cell area
     - top 4.8%, lane 3.1%, gearbox 4.7%
     - F3
     - top 4.8%, lane 3.1%, gearbox 4.7%
     - F4
     - top 4.7%, lane 3.1%, gearbox 4.6%
     - F5
   * - SLVT
     - at most 32% of cells
     - 5.3% of the die (top 2.1%, lane 10.6%, gearbox 2.3%)
     - F3
     - 5.3% of the die (top 2.2%)
     - F4
     - 5.2% of the die (top 2.1%, lane 10.4%, gearbox 2.2%)
     - F5
   * - static IR drop (estimates, see below)
     - 3%: 2.5% top, 0.5% a partition
     - top 1.93% / 1.39%, lane 0.19% / 0.21%, gearbox 0.28% / 0.28%
     - T11, L11, B7
     - top 1.93% / 1.39%
     - E1
     - top 1.93%, lane 0.21%, gearbox 0.28% (worst net)
     - SP2, SP3
   * - coded bits per cycle, sustained workload
     - 1,024
     - 1,024
     - bench in L11, B7, T11
     - 1,024
     - bench in E1
     - 1,024
     - bench in SP2, SP3
   * - payload latency, worst over start phases
     - 13 cycles
     - 12 cycles
     - bench in L11, B7, T11
     - 12 cycles
     - bench in E1
     - 12 cycles
     - bench in SP2, SP3
   * - mesh latency, every link
     - 3 cycles
     - 3 cycles on all 16 links
     - workload run of the top-level bench (``tests/bench/run.sh workload``) in CI on a clean clone of 098bf7f
     - unchanged (the ECO touched no mesh net)
     - bus plan check on E1's layout
     - unchanged (no mesh net touched)
     - bus plan check on SP3's layout
   * - lane / gearbox starting utilization
     - 52% / 50%
     - 52% / 50%
     - outline at the freeze of 5576841
     - unchanged
     - partitions of 1.0
     - unchanged
     - partitions of 1.0 with spares
   * - plain channels
     - at most 12 um
     - 10.0 to 10.2 um
     - F3
     - 10.0 to 10.2 um
     - F4
     - 10.0 to 10.2 um
     - F5
   * - outline
     - about 3:1
     - 3.11:1
     - F3
     - 3.11:1, die 47,177.6 um2 (goal at most 47,178)
     - F4, E1
     - 3.11:1, die 47,177.6 um2
     - F5, SP3
   * - scan chains
     - at most 500 flops
     - lane 4 x 434, gearbox 16 x 372 to 373, top 14 x 385 to 386 and 1 x 150
     - scan shift check on the layouts of L11, B7 and T11
     - top 14 x 385 to 386 and 1 x 150 (unchanged)
     - scan shift check on E1's layout
     - unchanged; 20, 56 and 74 spare flip-flops off the chains, listed
     - scan shift check on SP2's and SP3's layouts
   * - DRC, LVS, routing
     - clean
     - clean at every level (DRC on the sampled windows, above)
     - L11, B7, T11, S3, R1
     - clean (DRC on the sampled windows)
     - E1
     - clean (DRC on the sampled windows and the draws over the groups)
     - SP2, SP3
   * - placed cells
     - about 122,000 (statement of work)
     - 88,342 (top 31,535, lanes 4 x 8,166, gearbox 24,143)
     - T11, L11, B7
     - top 31,693 (+158 over 1.0)
     - E1
     - lanes 4 x 8,336, gearbox 24,619, top 32,322
     - SP2, SP3
   * - spare cells
     - about 2% of cells; every register within 25 um of a complete group (55 um in the top's west strip below 110 um)
     - none
     -
     - none
     -
     - lane 2.08%, gearbox 1.97%, top 1.98%; reach lane 15.3, gearbox 20.7, top 19.5 um (west strip 52.7 um)
     - spare figures on the layouts of SP2 and SP3

The drop and power figures count each SRAM at its Liberty's 5.86 mW, because the sign-off command takes no
negative added macro power, where the specification counts 3 mW. They rest on the banks' abstract model
and are pessimistic estimates. The sign-off bench cannot reach inside the design, so the mesh latency is
measured by the top-level bench's own workload run, which binds a probe into the lanes.

Open items of every release: the interleave map is the design's own, and conformance to the published
open-FEC interleave is not checked, since that document is not available to the project
(`design review <../doc/design_review.rst>`__, R3-1). Mutant survivors that no legal port sequence can
show are listed in the `top-level testbench <../tests/bench/README.rst>`__ notes. Runs are listed in the
`run table <README.rst>`__ with their commits, and the `bus plan <../doc/bus_plan.rst>`__ gives each bus's
stations, repeaters and layers as routed in T11.

Sources after release 1.3
-------------------------

From commit d020556 on, ``rtl/``, ``tb/``, ``model/`` and ``tests/`` are release 1.3's sources, where they
had been release 1.0's with the later releases as patches on them. Releases 1.0 to 1.2 are built from
copies that reverse patches make from the project's sources, each checked against a committed manifest of
its release's source tree before any sign-off run (`release sources <../releases/README.rst>`__). No layout
changed. Fresh clones of c8fc83d signed off every release again (S8, S8-1.0, S8-1.1, S8-1.2, all SIGNOFF
SUMMARY PASS), and every netlist, layout, SPEF and view that they built is S7's byte for byte; the hand-off
manifests differ from V7's only in the line that names the commit (`sources record <sources-1.3.rst>`__).
The testbench now takes the REVISION value and the stated payload and mesh-link latencies from plusargs in
each run entry, and checks the latencies against the specification's bounds as well.

A study on release 1.3's layouts timed every level at 889 and 833 ps (runs SG1 to SG3, `speed grade study
<speed-grade-study.rst>`__). At 889 ps four flat endpoints fail (-24.8 ps), at 833 ps 219 (-80.8 ps). Its
plan, which adds a payload station in the spare payload cycle, supports 1.2 GHz by estimate, limited by
the payload input ports. Nothing of the plan is built.

Register block after release 2.0
--------------------------------

After release 2.0 three faults of the register block's clock-domain crossings were mended in the RTL
(commit 156ff21) and laid out in a new top, GT15, on release 2.0's partitions, with REVISION 0x0000_0500
for the new base layers (`register block record <register-crossings.rst>`__). The project's sources are no
longer release 2.0's: its copy is made by ``releases/reverse-2.0.patch`` and checked against
``releases/2.0.sha256``, release 1.3's copy is made from it, and ``make top_1200_2.0-gds`` builds release
2.0's top from it byte for byte as GT14 (RB3). This is no release. The README gives its figures.

Release 2.0
-----------

Release 2.0 is commit cbeeea6: the 1.2 GHz grade of release 1.3 (clk at 833 ps) on new base layers, with
release 1.3's ports, cycles, registers, die and pins. It is not signed off (below). Its tag ``v2.0`` was
made in the checkout that released it and is not in this repository's history, so the commit is the
release's name. Its build and runs are in the `release record <release-2.0.rst>`__. From commit 95eb5bb on, the project's sources
are release 2.0's: a reset register in each mesh link, the lanes' zeroing flags registered one set ahead,
copies of the gearbox's rotation selects, and REVISION 0x0000_0400 (`release 2.0 RTL <grade-rtl.rst>`__).
Release 1.3's sources are made from them by a reverse patch, and release 1.1's and 1.0's from that copy
(`release 2.0 sources <sources-2.0.rst>`__); a fresh clone of 93904fe rebuilt every layout and view of
releases 1.0 to 1.3 byte for byte (run RB1), and fresh clones of ba2aeec, whose top flow has the grade's
ECO stage as an option, signed them off again: ``make signoff-1.0`` to ``make signoff-1.3`` each gave
SIGNOFF SUMMARY PASS, and ``make handoff`` after them gave 455 of S7's 459 files byte for byte, the four
hand-off manifests differing only in the line that names the commit (runs S14-1.0 to S14-1.3, V10).

The grade's levels have constraints, settings, spare plans and a bus plan of their own. Its partitions take
their outlines from their own synthesis at the specification's starting utilizations, and its top keeps
release 1.3's die, so the top's channels narrow to 9.2 to 9.5 um and its west strip to 11.232 um. The
layout trials GP1 to GP7, GT1 to GT14, SE1 to SE4 and FT1 to FT12 are in the `layout record
<release-2.0-layout.rst>`__; the README gives the figures of the whole sign-off runs S9-lane, S10-gearbox
and S15-top and of their flat timing FL13, which meets every target of the grade. The top's last stage
before the final one is a scripted ECO that repairs the scan inputs' hold in shift mode on the routed
layout with 3 hold buffers (GT14).

The locked testbench fails two entries at 833 ps in the sign-off's simulator, by a fault of the simulator
(`bench at 833 ps <grade-bench-833.rst>`__). They pass in the project's simulator, but the sign-off command
can say no more than SIGNOFF OPEN on the grade until that is mended, and its release runs fail on them. As
the statement of work provides for a fault of the command, the release went on from the layouts GP6, GP7
and GT14: ``make signoff`` on a fresh clone of cbeeea6 (MS3) rebuilt every layout of releases 1.0 to 1.3 and
2.0 byte for byte, said SIGNOFF OPEN on the ``tool:`` rows alone at each level and passed every project
check; ``make handoff-2.0`` wrote the hand-off (V12); ``releases/2.0.sha256`` is the manifest of its
sources.

Release 1.3
-----------

Release 1.3 is commit 091a285. Its tag ``v1.3`` was made in the checkout that released it and is not in
this repository's history, so the commit is the release's name. Its build and runs are recorded in the
`release record <release-1.3.rst>`__, with an item-by-item comparison of their figures with the README, and
the change in the `REVISION ECO record <revision-eco.rst>`__. The README gives its targets, from runs SP2
(lane and gearbox, as in release 1.2), SR2 (top) and F6.

Release 1.3 adds the read-only REVISION register (0x020, 0x0000_0301) by a metal-only change of release
1.2's routed top from 17 spare cells of groups g35 and g32: no cell added, removed, moved or resized, 42
nets rerouted against a planned at most 43, and every layer from V4 up kept. The changed layers are M1 (via
pads only), V1, M2, V2, M3, V3 and M4.

======== ========================================================================== ======================
run      what was run                                                               result
======== ========================================================================== ======================
SR2      whole sign-off run of the release 1.3 top with ``--record``                SIGNOFF PASS, 30 passed
F6       flat timing of SR2 with the release 1.2 partitions                         pass, 17 figures equal
S7       ``make signoff`` on a fresh clone of 091a285                               SIGNOFF SUMMARY PASS
S6-1.x   ``make signoff-1.0``, ``-1.1`` and ``-1.2`` on a fresh clone of d7c2e52      SUMMARY PASS each
V7       ``make handoff`` after S7                                                  four releases' views
R4       ``signoff run ... --release`` on the three release 1.3 configurations      SIGNOFF PASS each
======== ========================================================================== ======================

Release 1.3's figures, as the README gave them until release 2.0's replaced them there, come from the
whole sign-off runs SP2 (lane and gearbox) and SR2 (top) and flat run F6:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.3
     - run
   * - setup at SS, 941 ps with 5% OCV, flat across both levels
     - 0 ps
     - +27.2 ps
     - F6
   * - hold at SS and FF, flat
     - 0 ps
     - +27.1 ps (SS), +1.8 ps (FF)
     - F6
   * - setup at SS, each level alone on its budgets
     - 0 ps
     - lane +20.2, gearbox +51.5, top +21.4
     - SP2, SR2
   * - hold, each level alone (worst corner)
     - 0 ps
     - lane +5.6, gearbox +7.6, top +1.8
     - SP2, SR2
   * - scan shift mode at 100 MHz, flat
     - 0 ps
     - setup +369.2, hold +1.8
     - F6
   * - clock insertion, corner pin to any flop or SRAM
     - 595 ps
     - 519.2 ps
     - F6
   * - clock skew
     - 100 ps
     - 93.7 ps
     - F6
   * - hold buffers
     - under 8% of cell area
     - top 4.7%, lane 3.1%, gearbox 4.6%
     - F6
   * - SLVT
     - at most 32% of cells
     - 5.2% of the die (top 2.1%, lane 10.4%, gearbox 2.2%)
     - F6
   * - static IR drop (estimates, see below)
     - 3%: 2.5% top, 0.5% a partition
     - top 1.93%, lane 0.21%, gearbox 0.28% (worst net)
     - SP2, SR2
   * - coded bits per cycle, sustained workload
     - 1,024
     - 1,024
     - bench in SP2, SR2
   * - payload latency, worst over start phases
     - 13 cycles
     - 12 cycles
     - bench in SP2, SR2
   * - mesh latency, every link
     - 3 cycles
     - 3 cycles on all 16 links (no mesh net touched since 1.0)
     - bus plan check on SR2's layout
   * - lane / gearbox starting utilization
     - 52% / 50%
     - 52% / 50%, unchanged
     - partitions of 1.0 with spares
   * - plain channels
     - at most 12 um
     - 10.0 to 10.2 um
     - F6
   * - outline
     - about 3:1
     - 3.11:1, die 47,177.6 um2
     - F6, SR2
   * - scan chains
     - at most 500 flops
     - lane 4 x 434, gearbox 16 x 372 to 373, top 14 x 385 to 386 and 1 x 151 (hclk)
     - scan shift check on SP2's and SR2's layouts
   * - DRC, LVS, routing
     - clean
     - clean (DRC on the sampled windows, which include every window of the change)
     - SP2, SR2
   * - placed cells
     - about 122,000 (statement of work)
     - lanes 4 x 8,336, gearbox 24,619, top 32,322, unchanged
     - SP2, SR2
   * - spare cells
     - about 2% of cells; the plan's reach
     - lane 2.08%, gearbox 1.97%, top 1.93% (17 used); reach within the plan
     - spare figures of SP2 and SR2

Open at release 1.3: all that release 1.2 left open but the spares' first use; hold of +1.8 ps at FF on
the REVISION register's ``hresetn`` input, the top's new worst hold; groups g32 and g35 are no longer
complete.

Release 1.2
-----------

Release 1.2 is commit 516133c. Its tag ``v1.2`` was made in the checkout that released it and is not in
this repository's history, so the commit is the release's name. Its build and runs are recorded in the
`release record <release-1.2.rst>`__, with an item-by-item comparison of their figures with the README, and
the spare stage in the `spare cell record <spares.rst>`__.

Release 1.2 adds spare cells in every level to the released layouts, with no cell moved and no wire of an
existing net changed: 10 groups in each lane, 28 in the gearbox and 37 at the top, each of 15 spares
(inverters, buffers, NAND, NOR, AOI, OAI, AO, OA, XOR, a hold cell and two scan flip-flops) and a tie of
each polarity, about 2% of each level's cells (`specification <../doc/specification.rst>`__, Spare cells).
``make signoff`` on a fresh clone of it, with an empty ``build`` folder, gives **SIGNOFF PASS** on the three
release 1.2 configurations and passes every project check (run S5, 36.3 minutes;
`excerpt <excerpts/make_signoff_1.2.txt>`__), and ``make signoff-1.0`` and ``make signoff-1.1`` on the same
clone sign off the earlier releases, whose layouts are byte for byte those of S4. ``frozen`` keeps ports,
pins, pin order, outline, placement, clock tree, logic, netlist and every layer from V3 up against the
released layouts, and the goals are met: 170, 476 and 629 cells added, none removed, moved or resized, and
no net rerouted but the new tie nets (10, 28 and 37). Slack of each level alone moves by at most 0.26 ps,
flat timing and the 17 figures equal release 1.1's but for a reference register of the port budgets, and
the spare figures pass. Every register has a complete group within 25 um, except in the top's west strip
below 110 um, where the payload bus leaves room for only two spare flip-flops and the stated reach is
55 um (52.7 um measured). The release runs give **SIGNOFF PASS** at every level.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - run
     - what was run, on commit 516133c
     - verdict
   * - S5
     - ``make signoff`` on a fresh clone with an empty ``build`` folder, 36.3 minutes
     - SIGNOFF PASS at the lane, the gearbox and the top of release 1.2; scan at every level, reset, flat timing, figures, spare figures and bus plan PASS, the ECO's removed-cell list and the counter unit bench PASS
   * - S5-1.0
     - ``make signoff-1.0`` on the same clone
     - SIGNOFF SUMMARY PASS (`excerpt <excerpts/make_signoff_1.2_release_1.0.txt>`__)
   * - S5-1.1
     - ``make signoff-1.1`` on the same clone
     - SIGNOFF SUMMARY PASS (`excerpt <excerpts/make_signoff_1.2_release_1.1.txt>`__); releases 1.0 and 1.1 byte for byte S4's
   * - V6
     - ``make handoff`` on the same clone
     - 27 views for each release; release 1.2's in ``build/handoff_1.2`` (`manifest <excerpts/handoff_manifest_1.2.txt>`__), releases 1.0 and 1.1 equal to V4 and V5
   * - R3-lane
     - ``signoff run signoff/ofec_lane_spares.toml --release``
     - SIGNOFF PASS, 30 passed (`excerpt <excerpts/release_1.2_ofec_lane.txt>`__)
   * - R3-gearbox
     - ``signoff run signoff/ofec_gearbox_spares.toml --release``
     - SIGNOFF PASS, 29 passed (`excerpt <excerpts/release_1.2_ofec_gearbox.txt>`__)
   * - R3-top
     - ``signoff run signoff/ofec_top_spares.toml --release``
     - SIGNOFF PASS, 32 passed, goals 9 of 9, frozen against release 1.1 (`excerpt <excerpts/release_1.2_ofec_top.txt>`__)
   * - CI
     - ``.ci/run`` with an empty HOME on a fresh clone
     - passed, 13.7 minutes (with the spare figures' and the scan check's unit tests)

Nothing changes at the ports. A flow that took release 1.1 takes release 1.2 by replacing every level's GDS,
netlist, SPEF and timing models. The partitions' abstracts are those of release 1.0, and the mean clock
arrival at the registers is that of release 1.1 (`integration notes <../doc/integration.rst>`__).

Open at release 1.2: all that release 1.1 left open (below) but the missing spare cells; the stated 55 um
reach of the top's west strip below 110 um, set after the stage's first tries; the partitions' Liberty
views, which differ from release 1.0's beyond the sign-off's rebuilt tolerance in area and in up to 1.1 ps
on a few input constraints, traced to the spares' area and tie-wire coupling (run W1); spares untested in
use; and the six groups (gearbox g02, g25, g26; top g19, g20, g22) that reach into tiles no DRC draw chose,
after 2, 12 and 14 further draws at the three levels (`spare cell record <spares.rst>`__, DRC of the
groups).

Release 1.1
-----------

Release 1.1 is commit 5d99cf4. Its tag ``v1.1`` was made in the checkout that released it and is not in
this repository's history, so the commit is the release's name. Its build and runs are recorded in the
`release record <release-1.1.rst>`__, with an item-by-item comparison of their figures with the README, and
the ECO itself in the `ECO record <eco-counters.rst>`__.

Release 1.1 makes the counters restart at each snapshot and hold at all ones, by an ECO on release 1.0's
routed top. ``make signoff`` on a fresh clone of it, with an empty ``build`` folder, gives
**SIGNOFF PASS** at the lane, the gearbox, the top of release 1.0 and the ECO'd top, and every project
check passes on both tops (run S4, 44 minutes; `excerpt <excerpts/make_signoff_1.1.txt>`__). The ECO's
configuration keeps ports, pins, pin order, outline and placement against release 1.0, proves the ECO'd
netlist equal to the patched RTL (``equiv``) and against the patched RTL (``rtl``), and meets its own goals:
603 cells added (at most 650), 445 removed (at most 445), none moved (at most 0) and 1,367 nets rerouted
(at most 1,500). The release runs give **SIGNOFF PASS** on the ECO's configuration, the lane and the
gearbox.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - run
     - what was run, on commit 5d99cf4
     - verdict
   * - S4
     - ``make signoff`` on a fresh clone with an empty ``build`` folder, 44 minutes
     - SIGNOFF PASS at the lane, the gearbox, the top of release 1.0 and the ECO'd top; scan, reset, flat timing, figures and bus plan checks PASS on both tops, the ECO's removed-cell list and the counter unit bench PASS; release 1.0's layouts byte for byte those of S3
   * - V5
     - ``make handoff`` on the same clone
     - release 1.0's 27 views equal to V4's; release 1.1's 27 views in ``build/handoff_1.1`` (`manifest <excerpts/handoff_manifest_1.1.txt>`__)
   * - R2-lane
     - ``signoff run signoff/ofec_lane.toml --release``
     - SIGNOFF PASS, 28 passed (`excerpt <excerpts/release_1.1_ofec_lane.txt>`__)
   * - R2-gearbox
     - ``signoff run signoff/ofec_gearbox.toml --release``
     - SIGNOFF PASS, 27 passed (`excerpt <excerpts/release_1.1_ofec_gearbox.txt>`__)
   * - R2-eco
     - ``signoff run signoff/ofec_top_eco.toml --release``
     - SIGNOFF PASS, 31 passed, goals 7 of 7, frozen against release 1.0 passed (`excerpt <excerpts/release_1.1_ofec_top_eco.txt>`__)
   * - CI
     - ``.ci/run`` with an empty HOME on a fresh clone
     - passed, 15.2 minutes (with the ECO configuration's function checks, the patched model's tests and the counter unit bench)

The release runs ran in the project's checkout on a build of the same commit whose layouts equal S4's byte
for byte. Nothing changes at the ports. The hand-off of release 1.1 replaces the top's GDS, netlist, SPEF
and timing models, and its mean clock arrival at the registers is 453.3, 332.3 and 263.6 ps for clk at SS,
TT and FF (`integration notes <../doc/integration.rst>`__).

Thin margins of release 1.1: the worst pair is 93.7 ps and the worst flat hold at FF +3.9 ps (functional)
and +3.2 ps (shift), both on input port paths whose budgets count from the registers' mean clock arrival,
which moved 0.8 ps later. The router rerouted two of the top's clock leaf nets beside the counters, and the
0.9 ps by which the partition pins' arrival moved was not traced further (F4, S4).

Releases 1.0 and 1.1 hold no spare cells, so a change to them after masks needs new base layers, as the ECO
of release 1.1 did. Release 1.2 adds them. Counter mutants that act only at 0xFFFF_0000 and more on any
counter (saturation), and on DROPPED's carry into its upper half, are shown by the counter unit bench alone
(`top-level testbench <../tests/bench/README.rst>`__ notes). At release 1.1 the carry of SLIPS was in that
list too. The bench patch of commit 236a55c adds carry steps of SLIPS to the snapshots run, and the
sign-off's function checks pass with it (run B2). CI on a fresh clone of 67eb9fd, which holds it, passed in
15.6 minutes.

Open at release 1.1: all that release 1.0 left open (below), the thin margins above, the counter mutants
shown by the unit bench alone, and a layout with no spare cells.

Release 1.0
-----------

Release 1.0 is commit 37c4503. Its tag ``v1.0`` was made in the checkout that released it and is not in
this repository's history, so the commit is the release's name. Its build and runs are recorded in the
`release record <release-1.0.rst>`__, with an item-by-item comparison of their figures with the README.

``make signoff`` on a fresh clone of it, with an empty ``build`` folder, gives **SIGNOFF PASS** at every
level (the lane, the gearbox and the top) and passes every project check: scan shift through every chain,
the four-state reset check, flat timing across both levels at both corners in both modes, the figures
(insertion, skew, hold cells, SLVT, channels, outline) and the check that the committed bus plan is the
layout's (run S3, 38.2 minutes; `excerpt <excerpts/make_signoff_clean.txt>`__). The sign-off command's
release runs on S3's layouts give **SIGNOFF PASS** at every level, with the locked limits compared and the
outline goal met (runs R1-lane, R1-gearbox, R1-top). S3's final DEFs and GDS are byte for byte those of the
whole sign-off runs L11 (lane), B7 (gearbox) and T11 (top), whose figures are recorded in
``runs/signoff.csv``, and every figure of S3 equals the README's. ``signoff/pending`` has no rows and does
not exist. CI (``.ci/run`` with an empty HOME) passed on a fresh clone of 37c4503 in 13.9 minutes.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - run
     - what was run, on commit 37c4503
     - verdict
   * - S3
     - ``make signoff`` on a fresh clone with an empty ``build`` folder, 38.2 minutes
     - SIGNOFF PASS at the lane, the gearbox and the top; scan, reset, flat timing, figures and bus plan checks PASS
   * - V4
     - ``make handoff`` on the same clone
     - 27 views with their checksums in ``build/handoff/manifest.txt`` (`copy <excerpts/handoff_manifest.txt>`__), equal to those of V3
   * - R1-lane
     - ``signoff run signoff/ofec_lane.toml --release`` on S3's layouts
     - SIGNOFF PASS, 28 passed (`excerpt <excerpts/release_ofec_lane.txt>`__)
   * - R1-gearbox
     - ``signoff run signoff/ofec_gearbox.toml --release`` on S3's layouts
     - SIGNOFF PASS, 27 passed (`excerpt <excerpts/release_ofec_gearbox.txt>`__)
   * - R1-top
     - ``signoff run signoff/ofec_top.toml --release`` on S3's layouts
     - SIGNOFF PASS, 30 passed, ``die_area_um2`` 47,177.6 um2 against at most 47,178 (`excerpt <excerpts/release_ofec_top.txt>`__)
   * - CI
     - ``.ci/run`` with an empty HOME on a fresh clone
     - passed, 13.9 minutes (and on commit 7bca208, which adds the release record, in 14.6)

The hand-off views are the GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode of the
top and of both partitions as the top uses them (`integration notes <../doc/integration.rst>`__). V4's
manifest gives the mean clock arrival at the registers at SS, TT and FF as 452.5, 331.7 and 263.1 ps (clk)
and 101.8, 75.1 and 59.5 ps (hclk).

RTL freeze is commit 5576841, which lands the bit-level interleave (design review R2-1). The die outline was
derived again at that freeze: 383.184 x 123.12 um (47,177.6 um2, 3.11:1), from the lanes' 52% and the
gearbox's 50% starting utilization and the partition height of 83.71 um that the lane's four banks set
(`specification <../doc/specification.rst>`__, Floorplan; `run record <interleave-rebuild.rst>`__).

The last open figure of the closure, the flat clock skew (113.4 ps in run F2 against 100 ps), was fixed at
its cause. The gearbox's tree is about 40 ps longer than a lane's, and its clock pin shared a tap with lane
0's. The gearbox now has its own tap, clocked that much earlier, and flat skew is 90.8 ps (run F3;
`clock tree record <clock-tree.rst>`__, Gearbox pin). The specification's clock budgets were re-derived per
partition from the routed trees (`specification <../doc/specification.rst>`__, Clock tree). With them the
figures script's pin figure covers the lanes' four clock pins only (10 ps, as before). The gearbox's pin,
which is now meant to come about 40 ps earlier, is judged through its registers against the lanes' mean
(10 ps) and the worst pair (100 ps), whose limits are unchanged. On the layouts of F2 the new pin figure
reads 16.7 ps and fails.

Thin margins, stated rather than waived: the gearbox's registers sit 4.8 ps from the lanes' mean against a
10 ps budget, the worst pair is 90.8 ps against 100 ps, and the worst hold is +4.6 ps flat at FF and
+4.8 ps in the top's own run. The partition taps' delay cells are added one at a time against the latest
lane pin, and the tap of lanes 1 and 3 took one after lane 0's had overtaken it, so the lanes' pins came
about 20 ps later than in F2. Insertion still has 77 ps in hand (518.3 ps against 595 ps).

Sampled checks: the sign-off command runs its DRC deck on a sample of 10 um windows, 36 of the lane's 54,
36 of the gearbox's 90 and 102 of the top's 507 in S3 and in the release runs, which draw the same windows.
Further draws of the same check on S3's layouts (seed 2 at every level, seed 3 at the top) passed too
(`release record <release-1.0.rst>`__, DRC draws). How many distinct windows all draws cover was not
counted, so some windows may be in none of them.

Open at the release: conformance of the interleave map to the published open-FEC interleave (design review,
R3-1); the thin margins above (gearbox registers 4.8 of 10 ps, worst pair 90.8 of 100 ps, hold +4.6 ps flat
at FF in F3 and S3, +4.8 ps in T11 and R1-top); the drop and power figures (top 1.93% / 1.39% and 182.6 mW
in T11 and R1-top), which are estimates resting on the banks' Liberty power and abstract model; the order in
which the partition taps take their delay cells, which left the lanes' pins about 20 ps later than needed
(F3, S3); and the DRC windows outside the sign-off command's sample.

Size against the estimates
--------------------------

.. list-table::
   :header-rows: 1

   * - level
     - estimate (cells)
     - synthesized (cells)
     - placed at sign-off (cells)
   * - lane
     - 23,000
     - 6,088
     - 8,166
   * - gearbox
     - 18,000
     - 18,385
     - 24,143
   * - top, own logic
     - 12,000
     - 13,068
     - 31,535
   * - whole design
     - about 122,000
     - 55,805
     - 88,342

Counts are the sign-off command's (runs L11, B7 and T11). Placed cells leave out taps and fill. The top's
count more than doubles from synthesis, mostly through the port buffers, the repeaters of the payload and
row buses, the clock tree and hold cells. ROWS_PER_LANE is 2, the top of its range. The lane is about a
quarter of its estimate because its history lives in the four SRAMs, so its 1,736 registers, its two parity
arrays (about 2,000 XOR-type cells) and the start-up zeroing are all that it holds. The specification
(Size) gives the planned sizes as synthesis makes them. The sign-off ``cells`` settings are ceilings at
twice each estimate.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - folder
     - contents
   * - ``doc/``
     - specification (code, interleave, pipeline, floorplan, clocking, budgets), interface specification (ports, registers, resets), design review, integration notes, bus plan
   * - ``rtl/``
     - SystemVerilog RTL, one module a file; ``rtl/sim/`` holds the SRAM's simulation model
   * - ``tb/``
     - the self-checking top-level testbench
   * - ``model/``
     - the Python reference model
   * - ``tests/``
     - model tests, generated test cases, the mesh latency bench, the counter unit bench of release 1.1, the scan shift and four-state reset checks
   * - ``eco/``
     - release 1.1: the patches to the RTL, the bench and the model, and the make rules of the ECO
   * - ``constraints/``
     - SDC of each level by mode
   * - ``flow/``
     - floorplan, pins, grid, scan, placement, clock tree, routing and view scripts; ``flow/top/`` for the top, ``flow/eco/`` for the ECO stage, ``flow/spares/`` for the spare stage and its plan
   * - ``signoff/``
     - sign-off configurations, locked limits, open items, flat timing, figures and spare figures scripts
   * - ``runs/``
     - the run table, run records, sign-off excerpts and layout pictures
   * - ``tools/``
     - the tools' command lines, synthesis script, equivalence jobs and versions
