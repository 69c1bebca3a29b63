Release 1.2
===========

This record holds the release of commit 516133c: release 1.1's design with spare groups added to the
routed layouts of all three levels (run record Spare cells of release 1.2). It covers a sign-off build on a
fresh clone with an empty build folder (run S5), the sign-offs of releases 1.0 and 1.1 on the same clone
(S5-1.0, S5-1.1), the hand-off views of that build (V6), the sign-off command's release runs (R3-lane,
R3-gearbox, R3-top), CI, and the comparison of every figure with the README.

Runs
----

==========  ==============================================================  ========================
run         what was run                                                    result
==========  ==============================================================  ========================
S5          ``make signoff`` on a fresh clone of 516133c with an empty      SIGNOFF SUMMARY PASS,
            ``build`` folder (36.3 minutes)                                 every configuration PASS
S5-1.0      ``make signoff-1.0`` on the same clone, after S5 (30.8          SIGNOFF SUMMARY PASS
            minutes)
S5-1.1      ``make signoff-1.1`` on the same clone, after S5-1.0 (30.9      SIGNOFF SUMMARY PASS
            minutes)
V6          ``make handoff`` on the same clone, after S5-1.1 (1.0 minute)   27 files for each
                                                                            release, manifests
R3-lane     ``signoff run signoff/ofec_lane_spares.toml --release -j 5``    SIGNOFF PASS, 30 passed
R3-gearbox  ``signoff run signoff/ofec_gearbox_spares.toml --release``      SIGNOFF PASS, 29 passed
R3-top      ``signoff run signoff/ofec_top_spares.toml --release -j 5``     SIGNOFF PASS, 32 passed
CI          ``.ci/run`` with an empty HOME on a fresh clone of 516133c      passed, 13.7 minutes
==========  ==============================================================  ========================

S5 built release 1.0 at every level, the ECO of release 1.1 and the spare stage on all three levels, ran
the sign-off command on the three release 1.2 configurations, and then the project's checks on release
1.2: the ECO's removed-cell list, the counter unit bench, scan shift at every level with the spare
flip-flops listed, the four-state reset check on the RTL and on the release 1.2 netlists, flat timing at
both corners in both modes, the 17 figures, the spare figures and the bus plan. Its verdicts:
``ofec_lane_spares`` 29 passed, ``ofec_gearbox_spares`` 28, ``ofec_top_spares`` 31, all SIGNOFF PASS, and
every check PASS. S5-1.0 signed off the lane, the gearbox and the top of release 1.0 with the project's
checks on that top, and S5-1.1 the lane, the gearbox and the ECO'd top with the checks of release 1.1;
both summaries passed. In the clone the sign-off's ``lock`` check was not applicable (no locked limits
beside it), as in S3 and S4.

The release runs were started in the project's own checkout at 516133c, whose ``build`` folder held the
working build of the same sources. Its layouts were compared with S5's: the final DEF and GDS of all three
levels of release 1.2, the GDS of release 1.0's three levels and of the ECO'd top, and the lane's abstract
are equal byte for byte. Each release run's ``lock`` check passed, ``goals`` passed (6, 6 and 9 items),
``frozen`` passed, and ``record`` passed against ``runs/signoff.csv`` (16, 16 and 17 items). Excerpts are in
``runs/excerpts`` (``release_1.2_*.txt``, ``make_signoff_1.2*.txt``, ``handoff_manifest_1.2.txt``).

Releases 1.0 and 1.1 inside release 1.2
---------------------------------------

S5's routed databases and GDS of release 1.0's three levels and of the ECO'd top are byte for byte those of
S4: their checksums equal V4's and V5's manifests, and V6's hand-offs of releases 1.0 and 1.1 have every
file's checksum equal to V4's and V5's.

Comparison, item by item
------------------------

Every figure that ``runs/signoff.csv`` records for ``ofec_lane_spares`` (14), ``ofec_gearbox_spares``
(14) and ``ofec_top_spares`` (15) equals S5's to the file's six significant digits.

=================================== ============================= =============================
figure                              README                        S5 and R3
=================================== ============================= =============================
cells added lane / gearbox / top    170 / 476 / 629               170 / 476 / 629
removed, moved, resized             0                             0
nets rerouted                       10 / 28 / 37                  10 / 28 / 37
setup / hold, each level alone      +20.2 / +5.6, +51.5 / +7.6,   the same
                                    +21.4 / +4.8 ps
flat func setup SS / FF             +27.2 / +302.8 ps             +27.2 / +302.8 ps
flat func hold SS / FF              +32.6 / +4.8 ps               +32.6 / +4.8 ps
flat shift setup SS / FF            +369.2 / +654.9 ps            +369.2 / +654.9 ps
flat shift hold SS / FF             +31.8 / +4.6 ps               +31.8 / +4.6 ps
clock insertion / skew              519.2 / 93.7 ps               519.2 / 93.7 ps
hold cells top / lane / gearbox     4.7 / 3.1 / 4.6%              4.7 / 3.1 / 4.6%
SLVT, die                           5.2%                          5.2%
spare share lane / gearbox / top    2.08 / 1.97 / 1.98%           2.08 / 1.97 / 1.98%
spare reach, worst region           52.7 um (west strip, 55)      52.7 um
placed cells, top                   32,322                        32,322
scan chains                         unchanged, 20 / 56 / 74       the same
                                    spare flops listed
=================================== ============================= =============================

V6's release 1.2 manifest gives the mean clock arrival at the registers as 453.3, 332.3 and 263.6 ps for clk
and 101.8, 75.1 and 59.5 ps for hclk at SS, TT and FF, those of release 1.1.

Found: no figure differs from the README. Not run: DRC on the windows that no draw chose (run record
Spare cells of release 1.2, DRC of the groups).

Open
----

Everything that release 1.1 left open stands (README, Open), except the missing spare cells. Release 1.2
adds:

* the top's west strip below 110 um has a stated reach of 55 um, not 25 um, because the payload bus leaves
  room for only two spare flip-flops there; the limit was changed after the stage's first tries;
* the partitions' Liberty views differ from release 1.0's beyond the rebuilt check's tolerance in area, in
  up to 1.1 ps on a few input constraints and in their table grouping (run W1), all traced to the spares'
  area and the coupling of tie wires;
* the spares are untested in use: no metal-only change has been made with them;
* six groups reach into tiles that no DRC draw chose (gearbox g02, g25, g26; top g19, g20, g22), after 2,
  12 and 14 further draws at the three levels; every draw passed.
