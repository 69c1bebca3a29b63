Release 1.3 sources
===================

From commit d020556 on, ``rtl/``, ``tb/``, ``model/`` and ``tests/`` are release 1.3's sources: release
1.1's counters and the REVISION register, with REVISION a localparam of ``ofec_regs_bus``. Releases 1.0 to
1.2 are built from copies that reverse patches make from them (Release sources), and every release is
signed off again from a fresh clone. No layout, constraint file of a release or limit changed. This record
holds the checks of the move, the sign-off builds and what they found.

Runs
----

==========  ==================================================================  ==========================
run         what was run                                                        result
==========  ==================================================================  ==========================
SY1         synthesis of the lane, gearbox and top of release 1.0 from its      all five netlists byte for
            copy, release 1.1's top from its copy and release 1.3's top from    byte the earlier ones
            the project's sources, into a scratch folder
MF1         ``make release-check`` with one line added to                       MANIFEST FAIL, both times
            ``rtl/ofec_lane.sv``, and again with one line added to release
            1.0's copy of ``rtl/ofec_top.sv``
PA1         the bench's registers and revision run with ``+revision=00000302``  BENCH FAIL on the first
                                                                                REVISION read
PA2         the same run without ``+revision``                                  BENCH FAIL at time 0
PA3         the workload run with ``+payload_latency=11``                       BENCH FAIL: 12 measured
FN1         the sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and    5 passed in each
            ``mutants`` on the partitions of releases 1.2 and 1.3 with their
            new design descriptions
S8          ``make signoff`` on a fresh clone of c8fc83d with an empty          SIGNOFF SUMMARY PASS (29,
            ``build`` folder, ``SIGNOFF_JOBS=4``, beside S8-1.0 and S8-1.2      28, 30 passed), every
            (120 minutes)                                                       project check PASS
V8          ``make handoff`` on the same clone, after S8 (1 minute)             27 files for each release,
                                                                                manifests
S8-1.0      ``make signoff-1.0`` on a second fresh clone of c8fc83d (73         SIGNOFF SUMMARY PASS (27,
            minutes)                                                            26, 29 passed)
S8-1.1      ``make signoff-1.1`` on the same clone, after S8-1.0 (61            SIGNOFF SUMMARY PASS (27,
            minutes)                                                            26, 30 passed)
S8-1.2      ``make signoff-1.2`` on a third fresh clone of c8fc83d (105         SIGNOFF SUMMARY PASS (29,
            minutes)                                                            28, 31 passed)
CI2         ``.ci/run`` with an empty HOME on a fresh clone of 582b8af          passed, 58 minutes
==========  ==================================================================  ==========================

SY1 ran the synthesis commands of the make targets, with the copies' paths, in the working checkout with
the sources of d020556, and compared each netlist with ``cmp`` against the one that the working build
holds from the earlier sources (``build/ofec_lane``, ``build/ofec_gearbox``, ``build/top``, ``build/eco``
and ``build/revision``). The netlists hold no source path, so equal netlists were expected and found.
MF1, PA1, PA2 and PA3 are in ``runs/excerpts/sources_probes.txt``. PA1 to PA3 ran the bench built by
``eco/revision/bench.sh`` from the release 1.3 description, with the run entry's plusargs changed by hand.

Byte for byte
-------------

S7's clone (commit 091a285, the release build of release 1.3, with V7's hand-off) was kept. Its 459 build
files that a sign-off or a hand-off reads were hashed: every netlist (``1_synth.v`` and final), DEF, ODB,
SPEF, GDS, LEF, Liberty view, constraint copy, clock arrival file and hand-off manifest of the partitions,
the top, the ECO of release 1.1, the spare stage and the REVISION change. Each file of the same path in
the three clones of S8 was then compared with ``sha256sum``:

========= ======================================== ===== ======= =====================
clone     targets                                  equal differ  not built there
========= ======================================== ===== ======= =====================
first     S8, V8                                   455   4       0
second    S8-1.0, S8-1.1                           164   0       295
third     S8-1.2                                   228   0       231
========= ======================================== ===== ======= =====================

The four files that differ are the hand-off manifests of releases 1.0 to 1.3, and only in their third
line, which names the commit that made them::

    < Generated by flow/handoff_manifest.py (make handoff) from commit c8fc83dbb28f.
    > Generated by flow/handoff_manifest.py (make handoff) from commit 091a285428cc.

Every other line of the four manifests, each file's SHA-256 among them, is V7's. No file differed by a
source path, since no netlist, layout or view that the flows write holds one. The synthesized netlists of
every release, read from the copies or from the project's sources, are S7's.

The sign-off reports' figures were compared with S7's (release 1.3) and with those of S6-1.0 to S6-1.2
(releases 1.0 to 1.2, the partitions of 1.0 as S6-1.1 left them). Of 86 to 99 figures a run, only
``rtl_simulation_s``, the bench's run time, differs. It is 1.1 against 6.6 s for the lane of release 1.3
and 0.8 against 4.4 s for its gearbox, whose runs now run release 1.3's twelve entries, the snapshots test
among them, where they ran release 1.0's eleven. In the other five runs it moved by 0.1 to 2.8 s.

Function of the partitions
--------------------------

The partitions of releases 1.2 and 1.3 are one set of runs, which now read the project's sources
(``designs/ofec_lane_spares.json``, ``designs/ofec_gearbox_spares.json``) and are tested where they stand
in release 1.3's top, with its twelve run entries. Up to commit 850a7b1 they read release 1.0's
description, whose bench is release 1.0's. In FN1 and in S8 the bench, coverage and mutant checks passed
on both, and the bench figures are those of SP2 (1,024 coded bits per cycle, 12 cycles of payload
latency). Releases 1.0 and 1.1 still run their partitions on release 1.0's copy.

Release 1.2's top reads release 1.1's copy, whose file paths the partitions' runs do not read, so its
``levels`` check compares no RTL file with theirs. ``make release-check`` stands in for it: the eleven
files that the partitions read are equal in the three manifests.

Failed on the way
-----------------

The first start of S8 stopped in all three clones after the partitions were built: the top's synthesis,
which now follows a hash of its inputs, hashed the partitions' views before the rule that copies them had
run. Commit c8fc83d makes the views a prerequisite. The three clones were emptied and S8 started again.

After S8 and CI2, the flat timing script's session set-up moved into ``signoff/flat/session.tcl``, which
the speed grade study's sessions source too, with the count of loaded nets that lack parasitics (commits
6bfa2ae and f19bf6b). Flat timing with the release 1.3 options then
gave F6's files again, but for the order of ``clock_sinks.txt`` and F6's ``cells.rpt``, which holds its
report twice, and the study at 889 ps gave SG2's summary byte for byte. No sign-off build ran after it.

Not run
-------

The sign-off's ``--release`` runs were not made again, since no release's layout changed. The hand-off
of S8 was compared through its manifests, and ``make handoff`` was not run on the other two clones. The
speed grade study is recorded on its own (speed grade study).
