Release 2.0
===========

This record holds the release of commit cbeeea6: the 1.2 GHz grade of release 1.3 (clk at 833 ps) on new
base layers, with release 1.3's ports, cycles, registers, die and pins, REVISION 0x0000_0400. **Release 2.0
is not signed off.** The sign-off command says SIGNOFF OPEN on each of its three levels and its release runs
fail, all on the ``tool:`` rows of ``tb/pending``: the simulator that the command runs the testbench in
(Verilator 5.046) mis-schedules the locked bench's entries ``reset_clk`` and ``snapshots`` at 833 ps (run
record Bench entries reset_clk and snapshots at 833 ps). Every other check of the command passes, and every
project check. The statement of work lets a fault of the command stand as a listed item with its cause,
and the hand-off and the release go on from the best routed database; the layouts released are GP6 (lane),
GP7 (gearbox) and GT14 (top).

The record covers a sign-off build on a fresh clone with an empty build folder (run MS3), the hand-off
views (V12), the sign-off command's release runs (RL3 to RL5), CI (CI7), and the comparison of every figure
with the README. Releases 1.0 to 1.3 were signed off again from their copies on fresh clones of ba2aeec
(S14-1.0 to S14-1.3, release history); MS3 rebuilt their layouts at cbeeea6 byte for byte.

Runs
----

========== ===================================================================== ===========================
run        what was run                                                          result
========== ===================================================================== ===========================
MS3        ``make signoff`` on a fresh clone of cbeeea6 with an empty ``build``  three SIGNOFF OPEN on the
           folder, ``SIGNOFF_JOBS=4`` (106.5 minutes)                            ``tool:`` rows; every
                                                                                 project check PASS;
                                                                                 SIGNOFF SUMMARY FAIL
V12        ``make handoff-2.0`` on the same clone, after MS3 (41 s)              27 files, three GDS
                                                                                 streamed twice and equal
RL3        ``signoff run signoff/ofec_lane_1200.toml --release -j 4`` on the     SIGNOFF FAIL, 23 passed;
           same clone, after V12                                                 bench, coverage, mutants,
                                                                                 gatesim failed
RL4        ``signoff run signoff/ofec_gearbox_1200.toml --release -j 4``,        SIGNOFF FAIL, 22 passed;
           beside RL3                                                            the same four failed
RL5        ``signoff run signoff/ofec_top_1200.toml --release -j 4``, beside     SIGNOFF FAIL, 25 passed;
           RL3 (the three took 40.5 minutes)                                     the same four and levels
                                                                                 failed
CI7        ``.ci/run`` with an empty HOME on a fresh clone of b02b0d4, beside    passed, 16.9 minutes
           the second start of MS3
B833-3     the lane's bench in the sign-off command 1.6d at 507a6ab              13 of 15 entries pass;
                                                                                 the same two fail
========== ===================================================================== ===========================

MS3 was started twice before and stopped: on dd6684b after 7 minutes, when the ECO stage's padding of
coded-row bits was traced and its fix taken (SE4, GT14), and on b02b0d4 after 22 minutes, when the stage's
report extraction was found to use an option of the layout tool in a flow script; cbeeea6 replaced it with
OpenROAD's commands, and the stage's reports and the layout stayed byte for byte the same (layout record).
MS3 then ran from an empty clone of cbeeea6. In the clone the sign-off's ``lock`` check was not
applicable (no locked limits beside it), as in MS2; the whole sign-off runs S9-lane, S10-gearbox and
S15-top in the project's checkout passed it. CI7 ran on b02b0d4, whose tree differs from cbeeea6's only in that stage script, which CI
does not run.

MS3's verdicts: ``ofec_lane_1200`` 23 passed, ``ofec_gearbox_1200`` 22, ``ofec_top_1200`` 25, each SIGNOFF
OPEN on bench, coverage, mutants and the gate-level runs (and the top's ``levels``, open while its
partitions are), and every project check PASS: scan at every level, the four-state reset, flat timing in
both modes at SS and FF, the 17 layout figures, the spare figures, the bus plan, the bench latencies, the two
entries in the project's simulator, the grade checks and their mutants. The summary says FAIL because it asks
every configuration for SIGNOFF PASS. The release runs fail on exactly those checks, since ``--release`` takes no pending row; their ``frozen`` (top), ``goals`` (top) and
``record`` checks pass, and ``lock`` was not applicable in the clone. Earlier, in the project's checkout,
the lane's and the gearbox's release runs RL1 and RL2 had failed on the same four checks with ``lock``
passed. Excerpts: ``runs/excerpts/make_signoff_2.0.txt``, ``handoff_manifest_2.0.txt`` and
``release_2.0_*.txt``.

Layouts
-------

MS3's top DEF (after the ECO stage and final), GDS, netlist and SPEF, the partitions' final DEFs, the lane's
LEF and the gearbox's fast Liberty as the top reads them are byte for byte those of the working build that
S9-lane, S10-gearbox and S15-top ran the sign-off command on. V12's manifest equals that of the hand-off written in the working
checkout at b02b0d4 (V11) in every file's checksum; only the line that names the commit differs. The 30
final DEFs, GDS, netlists and SPEF files of releases 1.0 to 1.3 that MS3 built are byte for byte the working
build's.

Comparison, item by item
------------------------

Every figure of the README's release 2.0 table was read again from MS3's reports:

========================================= ============================================ ==========
README item                               MS3                                          equal
========================================= ============================================ ==========
flat setup SS, hold SS and FF             +13.1, +28.7, +1.65 ps (summaries byte for   yes
                                          byte FL13's)
level alone setup                         lane +4.1, gearbox +29.3, top +10.6 ps       yes
level alone hold                          lane +8.4, gearbox +6.1, top +3.2 ps         yes
shift mode flat                           setup +214.8, hold +1.65 ps                  yes
17 figures                                all pass; insertion 534.9 ps, worst pair     yes
                                          75.9 ps, hold buffers 4.9, 6.6, 4.8%
IR drop                                   top 2.38%, lane 0.20%, gearbox 0.39%         yes
bench                                     1,024 bits a cycle, latency 12               yes
placed cells                              lane 9,123, gearbox 25,058, top 32,812       yes
scan chains                               4 x 450, 16 x 391, 14 x 387 to 388 and       yes
                                          1 x 151
spare figures                             lane 1.90%, gearbox 1.94%, top 1.95%         yes
========================================= ============================================ ==========

Open
----

- The ``tool:`` rows (above): bench, coverage, mutants and the gate-level runs stay open at every level,
  so no configuration says SIGNOFF PASS and the release runs fail. The two entries pass in the project's
  simulator (``make grade-bench-stand-in``, in MS3), and the sign-off's ``equiv`` and ``rtl`` checks pass
  on the netlists against that RTL (``rtl`` on the lane with the note below).
- The sign-off's ``rtl`` check on the lane proves 6,396 of its 6,498 compare points and takes the other 102
  (the parity registers' ``partial_q``) from 20,000 random cycles, as it did on every lane since release
  1.0; it passes with that note. CI's equivalence check proves the lane's placed netlist equal to the RTL.
- Thin margins: flat hold at FF +1.65 ps on the payload inputs, the lane alone +4.1 ps of setup, the top's
  IR drop 2.38% against 2.5%.
- DRC runs on sampled windows of each level. A second draw on the lane (``--only drc --seed 1``, 3.7
  minutes) chose 34 of the first draw's 36 windows again, so further draws were not pursued; the windows
  that no draw chose are unchecked.
- All that release 1.3 left open (interleave conformance, design review).

Not run
-------

The release runs were not repeated in the project's checkout. No simulator or Verilator release other than
the sign-off command's own was tried. The tag ``v2.0`` was made in the checkout that released it and is
not in this repository's history, as for the earlier releases.
