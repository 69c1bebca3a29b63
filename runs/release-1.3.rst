Release 1.3
===========

This record holds the release of commit 091a285: release 1.2 with the read-only REVISION register, made in
metal alone from 17 spare cells of release 1.2's routed top (run record of the REVISION ECO). It covers a
sign-off build on a fresh clone with an empty build folder (run S7), the sign-offs of releases 1.0, 1.1 and
1.2 on a fresh clone (S6-1.0, S6-1.1, S6-1.2), the hand-off views (V7), the sign-off command's release runs
(R4-lane, R4-gearbox, R4-top), CI, and the comparison of every figure with the README.

Runs
----

==========  ==================================================================  ==========================
run         what was run                                                        result
==========  ==================================================================  ==========================
S6          ``make signoff`` on a fresh clone of d7c2e52 with an empty          SIGNOFF SUMMARY FAIL: the
            ``build`` folder (40.5 minutes)                                     top's run found no patched
                                                                                sources
S7          ``make signoff`` on a fresh clone of 091a285 with an empty          SIGNOFF SUMMARY PASS,
            ``build`` folder, ``SIGNOFF_JOBS=6`` (51.3 minutes)                 every configuration PASS
V7          ``make handoff`` on the same clone, after S7 (1.5 minutes)          27 files for each release,
                                                                                manifests
S6-1.0      ``make signoff-1.0`` on S6's clone, after S6 (29.9 minutes)         SIGNOFF SUMMARY PASS
S6-1.1      ``make signoff-1.1`` on the same clone, after S6-1.0 (27.1          SIGNOFF SUMMARY PASS
            minutes)
S6-1.2      ``make signoff-1.2`` on the same clone, after S6-1.1 (28.0          SIGNOFF SUMMARY PASS
            minutes)
R4-lane     ``signoff run signoff/ofec_lane_spares.toml --release -j 4``        SIGNOFF PASS, 30 passed
R4-gearbox  ``signoff run signoff/ofec_gearbox_spares.toml --release -j 4``     SIGNOFF PASS, 29 passed
R4-top      ``signoff run signoff/ofec_top_revision.toml --release -j 4``       SIGNOFF PASS, 31 passed
CI          ``.ci/run`` with an empty HOME on a fresh clone of 091a285          passed, 22.5 minutes
==========  ==================================================================  ==========================

S6 was the first build of the release candidate d7c2e52. The partitions' runs passed, and every project
check of release 1.3 passed, but the top's run failed 14 checks, all on files that did not exist: ``make
revision`` built the changed layout without the patched sources and their synthesis, which the top's
sign-off reads, and the checkout where the release was made held them from earlier targets. Commit 091a285
makes them part of ``make revision``. It also carries the bench and mutant scripts' changes of 15a992d,
which no sign-off input reads. S7 then built everything again on a fresh clone of 091a285. The earlier
releases' targets are the same in both commits, so S6's clone went on with them: S6-1.0, S6-1.1 and S6-1.2
signed off releases 1.0, 1.1 and 1.2 with their own checks, and each summary passed. S6's layouts of
release 1.0's three levels, the ECO'd top and release 1.2's top are byte for byte the working build's.

S7 built release 1.0 at every level, the ECO of release 1.1, the spare stage on all three levels and the
REVISION change on the top, ran the sign-off command on the release 1.3 configurations, and then the
project's checks on release 1.3: the ECO's removed-cell list, the counter unit bench, the mutant run of the
REVISION logic, scan shift at every level with the register on the hclk chain, the four-state reset check
on the patched RTL and on the release 1.3 netlists, flat timing at both corners in both modes, the 17
figures, the spare figures with the used list, the DRC coverage of the change and the bus plan. Its
verdicts: ``ofec_lane_spares`` 29 passed, ``ofec_gearbox_spares`` 28, ``ofec_top_revision`` 30, all
SIGNOFF PASS, and every check PASS. In the clones the sign-off's ``lock`` check was not applicable (no
locked limits beside them), as in S3 to S5.

The release runs were started in the project's own checkout at d7c2e52, whose ``build`` folder held the
working build. Nothing that a sign-off run reads differs between d7c2e52 and 091a285. Each release run's
``lock``, ``frozen``, ``goals`` and ``record`` checks passed (goals 6, 6 and 8 items, record 16, 16 and 17).
CI ran with ``SIGNOFF_JOBS=6`` beside S6-1.2, so its 22.5 minutes are not comparable with release 1.2's
13.7. Excerpts are in ``runs/excerpts`` (``release_1.3_*.txt``, ``make_signoff_1.3*.txt``,
``handoff_manifest_1.3.txt``).

Layouts
-------

S7's final DEF, GDS and netlist of the release 1.3 top, and the final DEF of release 1.2's three levels,
are byte for byte those of the working build that SR2 signed off. V7's hand-offs of releases 1.0, 1.1 and
1.2 have every file's checksum equal to V4's, V5's and V6's manifests, so the earlier releases' layouts are
those of S5. V7's release 1.3 hand-off equals the working build's file for file.

Comparison, item by item
------------------------

Every figure that ``runs/signoff.csv`` records for ``ofec_lane_spares`` (14), ``ofec_gearbox_spares`` (14)
and ``ofec_top_revision`` (15) equals S7's to the file's six significant digits. The README's figures
against S7:

========================================= ============================================ ==========
README item                               S7                                           equal
========================================= ============================================ ==========
flat setup SS, hold SS and FF             +27.2, +27.1, +1.8 ps                        yes
level alone setup                         lane +20.2, gearbox +51.5, top +21.4 ps      yes
level alone hold                          lane +5.6, gearbox +7.6, top +1.8 ps         yes
shift mode flat                           setup +369.2, hold +1.8 ps                   yes
17 figures                                all 17 pass, equal to F6 and F5              yes
IR drop                                   top 1.93%, lane 0.21%, gearbox 0.28%         yes
bench                                     1,024 bits a cycle, latency 12               yes
scan chains                               4 x 434, 16 x 372 to 373, 14 x 385 to 386    yes
                                          and 1 x 151; 20, 56 and 73 spares listed
spare figures                             lane, gearbox and top pass; top 538 spares,  yes
                                          reach 52.7, 11.1, 19.5, 13.4 um
DRC coverage of the change                4 of 4 windows                               yes
frozen and goals                          18 of 18; 0, 0, 0, 0 cells, 42 nets          yes
========================================= ============================================ ==========

Open
----

All that release 1.2 left open but the spares' first use, the thin hold margin on the register's
``hresetn`` input (+1.8 ps at FF), and the items listed in the README.
