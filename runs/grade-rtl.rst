Release 2.0 RTL: the three path changes
=======================================

Release 2.0 runs release 1.3 with clk at 833 ps. The speed-grade study found three paths in the RTL that
no placement mends at that period: the reset of the mesh stations from ``top_rst_q``, the start-up zeroing
compare in front of parity stage 1, and the fan-out of ``head`` and ``offset`` into the gearbox's rotation.
Each was changed without moving a cycle at the ports (specification, Release 2.0), and REVISION reads
0x0000_0400. This record gives what was run on the changed RTL and what it showed.

Changes
-------

============================= ========================================================== ==================
change                        RTL                                                        registers added
============================= ========================================================== ==================
mesh reset                    ``link_rst_q`` in ``ofec_mesh_link``, loaded from the      16 (top)
                              synchronizer's output (``mesh_release_n``) at the edge
                              that loads ``top_rst_q``; the link's gates and stations
                              use it
zeroing flags                 ``g_ready[q].g_source[k].g_bank[g].ready_q`` in            64 (each lane)
                              ``ofec_lane``, loaded from ``set_count_next``
rotation select copies        ``g_level[L].select_q`` in ``ofec_gearbox_pack``, one      294 (gearbox)
                              for every 32 multiplexers, loaded from ``select_next``
                              of ``ofec_gearbox_control``
REVISION                      0x0000_0400 in ``ofec_regs_bus`` and the model             none
============================= ========================================================== ==================

The link registers sit inside the link module, so the layout can place each beside its stations. They are
loaded from one shared signal, the synchronizer's output, because a copy of ``top_rst_q`` would lag it by
an edge.

Synthesis
---------

Each level was synthesized by the project's synthesis script with the level's functional constraints of the
grade (clk at 833 ps), once from release 1.3's RTL (commit 8714305) and once from the changed RTL, with
the same script and options. The top reads the placeholder views of the partitions in both runs. The
slacks below are synthesis figures: ideal clocks, wires by fan-out alone, and no buffering of nets that
synthesis leaves to layout. The worst slack of each path class came from ``report_checks`` limited to that
class, and the estimate from ``report_estimate``, which counts the buffers of wide nets as built.

============ ================================== ================ ================
level        figure                             release 1.3 RTL  release 2.0 RTL
============ ================================== ================ ================
lane         cells                              6,126            6,201
lane         registers                          1,736            1,800
lane         worst slack                        -151.3           -123.6
lane         zeroing into ``partial_q``         +23.9            +119.7
lane         estimate, worst into ``partial_q`` -7.9             -0.2
gearbox      cells                              18,327           19,032
gearbox      registers                          5,962            6,256
gearbox      worst slack                        -87.7            -328.6
gearbox      select into ``coarse_q``           +5.9             +50.0
gearbox      estimate, select into ``coarse_q`` +8.5             +26.8
top          cells                              13,123           13,148
top          registers                          5,556            5,572
top          worst slack                        -63.0            -52.9
top          reset into the mesh stations       +435.8           +72.5
top          reset into the mesh clock gates    +416.9           +324.3
============ ================================== ================ ================

Zeroing flags. The path from the set count through the five compare cells into ``partial_q`` is gone. The
worst path into ``partial_q`` now starts at a flag and takes one AND before the XOR tree, +119.7 ps. The
estimate then puts the XOR tree itself first (``pay_q`` to ``partial_q``, -0.2 ps), which the change does
not touch. The compare now sits between the set count and the flags, behind ``pay_valid``. Its worst path,
``pay_valid`` to ``ready_q``, is -123.6 ps and is the level's worst, next to the ``pay_valid`` paths into the
read pointers that release 1.3 already missed by 151.3 ps. The estimate gives it +38.8 ps. The study places
both in the adv class, which the planned payload station relieves.

Select copies. Each copy drives one slice (33 pins with its inverter) in place of the inverter tree of
release 1.3's ``head[1]``, which drove 149 and 150 loads per stage, and the select path gains 44 ps
(+5.9 to +50.0). The fan-out moves to the copies' inputs. Synthesis leaves the six ``select_next`` nets
(93 loads on ``head[1]``'s) unbuffered (note FLOW-045), so ``report_checks`` shows ``cfg_align`` to a
copy at -328.6 ps. With the nets counted as buffered, the estimate's latest input path is ``cfg_align`` to
``offset[5]`` at +145.4 ps, against +83.0 ps for the latest input path of release 1.3. The worst register
path of the gearbox in the estimate is now the byte shift (``fine_q`` to ``set_data``, +24.5 ps), which the
change leaves as it was.

Mesh reset. Synthesis has no distance, so it cannot show what the study measured (the reset's reach over
the corridor). It buffered release 1.3's ``top_rst_q`` with a three-level inverter tree of 205 and 382
loads. Each ``link_rst_q`` drives its 130 pins unbuffered, which ``report_checks`` times at +72.5 ps and
layout will buffer. The gain of the change is the study's estimate (-54.1 to about +70 ps) and stays
unchecked until the top is laid out.

The registers of each level rose by exactly the new registers (64, 294 and 16), so synthesis merged no
copy and dropped no flag. The worst slacks of the lane and the top moved on paths that the changes do not
reach (``pay_valid`` into the read pointers, the event counters), as synthesis restructures from run to run.

Top-level testbench
-------------------

``QUICK=1 tests/bench/run.sh --design designs/ofec_top_1200.json`` ran the 12 entries on the changed RTL
and, for comparison, on release 1.3's RTL (commit 8714305), each entry with ``+revision=00000400
+payload_latency=12 +link_latency=3 +period_ns=0.833``:

=================== ================= ================= ===================================================
entry               release 1.3 RTL   release 2.0 RTL   first failure
=================== ================= ================= ===================================================
workload            pass              pass              coded bits 1,024 a cycle, payload latency 12, mesh
                                                        latency 3 on every link
stalls              pass              pass
bursts              pass              pass
align               pass              pass
enable              pass              pass
reset_clk           FAIL              FAIL              both: ``output: set 117 missing in cycle 520``
reset_hclk          pass              pass
reset_both          pass              pass
mode_writes         pass              pass
registers,revision  FAIL              pass              release 1.3: its REVISION is 0x0000_0301
model_case          pass              pass
snapshots           FAIL              FAIL              both: ``output: set 79 missing in cycle 4280``
=================== ================= ================= ===================================================

So 10 of the 12 entries pass on the changed RTL, and the two that fail, fail on release 1.3's RTL in the
same cycle with the same message, so they do not come from these changes. Both failures depend on the
period alone. The same build of release 1.3's RTL, run with only ``+period_ns`` changed, gives:

========== ========== =================================================================
period     reset_clk  snapshots
========== ========== =================================================================
0.941 ns   pass       pass
0.900 ns   pass       FAIL, set 144 row 0 differs in its top 32 bits (parity)
0.850 ns   pass       pass
0.833 ns   FAIL       FAIL
========== ========== =================================================================

Each test fixes its seed and hclk phase, so the period changes only where the clk edges fall against hclk.
Whether the design or the testbench's reference is wrong there was not found. Both runs reset ``rst_n``
in traffic with MODE written around the reset, which points at the crossing of the configuration after a
reset of the clk domain. Until it is found, the grade's description cannot pass its bench runs, and these
two entries are listed as misses.

Grade checks and mutants
------------------------

``tests/grade/run.sh`` builds the same bench with the four grade checks bound in (``tests/grade/README.rst``)
and runs three entries:

=========== ====== ====== ====== ============ ================ ======== ==========
run         bench  checks cycles reset cycles clears with data restarts saturated
=========== ====== ====== ====== ============ ================ ======== ==========
workload    pass   pass   3,272  32           0                4        2,653
reset_both  pass   pass   5,260  204          112              9        1,278
mode_writes pass   pass   6,782  419          224              17       3,040
=========== ====== ====== ====== ============ ================ ======== ==========

``reset_clk`` was left out of the default runs because its bench fails at 833 ps (above). The checks pass
in it up to its stop at cycle 525, after its two resets in traffic.

``python3 tests/grade/mutants.py`` ran 43 mutants of the 12 new or changed statements from one build, each
with ``workload``, ``reset_both``, ``mode_writes`` and ``registers,revision``, in 412 s, of which the build and
the run without a mutant took 261 s on a loaded machine:

============================= ======= =================== ========================= ============== ==========
statements                    mutants killed by the bench killed by the checks only killed by both equivalent
============================= ======= =================== ========================= ============== ==========
link reset, gate enable,      14      1                   8                         3              2
stations, mesh release
next count, zeroing flags     14      4                   2                         7              1
head and offset, select next, 13      2                   1                         8              2
copies, slices
REVISION                      2       2                   0                         0              0
============================= ======= =================== ========================= ============== ==========

MUTANTS PASS: 38 killed, 5 equivalent, none survived. Eleven mutants change no port in these runs and
only the checks kill them: the link register held released or a cycle late, the mesh
release stuck or taken from ``top_rst_q``, the gate enable without its reset term, the stations without
reset or reset to all ones, a flag reset to 1 or without reset, and the copies set during reset. Each of
the four checks was seen to fail this way (first messages of ``reset_both`` with the mutant):

::

    GRADE FAIL link resets at 0.833 ns: links 1111111111111111 against top_rst_q 0
    GRADE FAIL link stations at 189.924 ns: ofec_tb.dut.u_mesh.u_link_0_0.u_grade_stations holds 211237e7716d95a7 0000000000000000 after a reset edge
    GRADE FAIL zeroing flags at 0.833 ns: ... flag q 0 k 0 g 0 is 1 at count 0
    GRADE FAIL select copies at 89.964 ns: level 5 copies 00000000000000000000000000000008 against position bit 0

The five equivalent mutants and their reasons are listed in ``tests/grade/README.rst``.

Not run or not checked
----------------------

No layout of release 2.0 exists, so no change was timed with wires, clock trees or placement, and the
gains of the mesh reset are the study's estimates. The equivalence checker was not run on the new
netlists. The four-state reset check (``tests/reset_x``) and the mesh latency bench (``tests/mesh``) run the
design of release 1.3's description and were not run. ``ROWS_PER_LANE`` = 1 was not built.

The testbench's optimised build (``tests/bench/run.sh`` without ``QUICK``) was started on the changed RTL
and was stopped after 31 minutes in its C++ compile, unfinished, so the 12 entries above come from the
``QUICK=1`` build, which compiles the same Verilog without C++ optimisation. The two failing entries of the grade's
description stay failing until their cause is found. The synthesis figures are ``report_checks`` and
``report_estimate`` of synthesis alone, and the copies' input nets, which synthesis leaves unbuffered, were
not timed with their buffers.
