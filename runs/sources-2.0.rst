Release 2.0 sources
===================

The project's sources become release 2.0's, so releases 1.0 to 1.3 can no longer read them. From commit
842944f on, release 1.3's sources are a copy under ``build/sources/1.3`` that ``releases/reverse-1.3.patch``
makes from the project's sources, release 1.1's copy is made from release 1.3's and release 1.0's from
release 1.1's (Release sources). Every design description and configuration of releases 1.0 to 1.3 names
its copy, and every check of those releases passes its description and copy to the scripts in ``tests/``
and ``eco/revision/``. No RTL, bench, model, constraint, layout or limit changed.

Cause and fix
-------------

Release 1.3's descriptions, the partitions of releases 1.2 and 1.3, the REVISION synthesis and the
scripts that the checks run read ``rtl/``, ``tb/``, ``model/`` and ``tests/`` directly. A change for the
1.2 GHz grade would therefore have changed release 1.3's builds. The chain now starts at the project's
sources, and each copy must equal its release's manifest before any sign-off run. The scripts take release
2.0's description (``designs/ofec_top_1200.json``) and the project's sources by default.

The scripts live in ``tests/``, which is part of release 1.3's manifest, so the patch to release 1.3 is not
empty. It takes the ten changed files of ``tests/`` (six scripts and four READMEs) back to release 1.3's
text, and no RTL, bench or model file. ``releases/manifest.py copy`` now accepts a patch with no hunk, and a
failed copy leaves the last checked one in place, so that ``make release-patch-1.3`` can be run after a
change.

CI keeps ``release-check``, the project's pytest suite, the counters, mesh and workload runs on the
project's sources, and the function checks of release 2.0's three configurations, whose files are not
written yet. The function checks of the seven configurations of releases 1.0 to 1.3, their model tests and
release 1.3's bench and mesh runs are now part of ``make signoff-1.0`` to ``make signoff-1.3``.

Runs
----

All runs are on the working tree of commit 842944f, with ``-j 4``. Their lines are in
``runs/excerpts/sources_2.0.txt``.

======  ====================================================================  ================================
run     what was run                                                          result
======  ====================================================================  ================================
RC1     ``make release-check`` on the unchanged sources                       MANIFEST PASS for the three
                                                                              copies and the partitions' files
MF2     the same with one line of ``build/sources/1.3/rtl/ofec_top.sv``       MANIFEST FAIL, 1 changed
        edited
MF3     the same with one line added to ``rtl/ofec_lane.sv`` and the patch    MANIFEST FAIL on the new copy of
        not written again, then ``make release-patch-1.3`` and                release 1.3, then MANIFEST PASS
        ``make release-check``                                                for all three copies
PT1     ``releases/manifest.py copy`` with ``eco/revision/reverse.patch`` on  MANIFEST FAIL on the offset
        a tree with one line added above its hunks, then with a line of a     (1 line), then on the rejected
        hunk's context changed                                                hunk
SY2     synthesis of the lane, gearbox and top of release 1.0, the top of     all five netlists byte for byte
        release 1.1 and the top of release 1.3 from the copies, into an       equal
        empty build folder with the partitions' released views
FN2     ``signoff run`` with ``--only lock,design,bench`` on                  3 passed each, every RTL, bench
        ``ofec_top_revision``, ``ofec_lane_spares`` and ``ofec_top``          and model file from the copy
MU2     the REVISION mutants on release 1.3's copy                            MUTANTS PASS, 139 killed, 1
                                                                              equivalent (OR as XOR)
SC1     counters, mesh and the two quick workload runs of release 1.3 on      same lines as the old scripts on
        its copy, against the scripts of commit 8714305 on the same sources   the project's sources
SC2     the four-state reset check's RTL view of releases 1.0 and 1.3         RESETX PASS, same lines as the
                                                                              old script
SC3     the scan shift check of the released lane netlist with release        SCAN PASS, 4 chains of 434
        1.0's copy
PY1     ``python3 -m pytest -q tests``                                        81 passed
MT1     the model's tests in the copies of releases 1.0, 1.1 and 1.3          33, 43 and 45 passed
DF1     counters, mesh and the quick workload run with the scripts'           COUNTERS PASS, MESH PASS, pass
        defaults (release 2.0's description on the project's sources)
======  ====================================================================  ================================

SY2 copied the partitions' released views (LEF and the four Liberty corners) into the build folder first,
so that the top read the released views, and then ran ``make ofec_lane-synth ofec_gearbox-synth top-synth
eco-synth revision-synth``. Each netlist was compared with ``cmp`` against the same path of the reference
build of releases 1.0 to 1.3:

================================ ========== ==============
netlist                          bytes      SHA-256
================================ ========== ==============
``build/ofec_lane/1_synth.v``    701,278    a9bf83b299d4
``build/ofec_gearbox/1_synth.v`` 2,673,663  cf1e32b94374
``build/top/1_synth.v``          1,613,494  c791845e1117
``build/eco/1_synth.v``          1,621,238  a3514c2a0d74
``build/revision/1_synth.v``     1,620,128  f8677db35383
================================ ========== ==============

During MF3 the copies were made again twice, and no synthesis ran again, since the RTL that each hashes was
unchanged. The test line was then taken out of ``rtl/ofec_lane.sv`` and the patch written again.

The only line that differs in SC1 is the counter source that the counters' bench names, now
``build/sources/1.3/rtl/ofec_regs_counters.sv`` in place of ``rtl/ofec_regs_counters.sv``.

Not run
-------

No layout stage, no whole sign-off run and no ``make signoff-1.x`` was run, so the scan and reset checks
on the layouts' netlists, the flat timing and the figures of releases 1.0 to 1.3 were not run with the new
paths. The function checks in CI name ``signoff/ofec_top_1200.toml``, ``signoff/ofec_lane_1200.toml`` and
``signoff/ofec_gearbox_1200.toml``, which do not exist yet, so ``make ci-function`` fails until they are
written. ``make signoff`` fails on purpose until release 2.0's sign-off is written. The coverage and
mutants checks of FN2's configurations and ``.ci/run`` were not run.

``flow/top/top.mk`` builds release 1.0's top from the project's list of ``rtl/*.sv`` under release 1.0's
copy, whereas release 1.1's and release 1.3's tops and the gearbox take their lists from their manifests.
A file that release 2.0 adds to or removes from ``rtl/`` will stop the synthesis of release 1.0's top
until that list also comes from the manifest.
