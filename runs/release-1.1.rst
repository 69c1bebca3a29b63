Release 1.1
===========

This record holds the release of commit 5d99cf4: release 1.0's design with the counters' change of
release 1.1 made as an ECO on its routed top (``runs/eco-counters.rst``). It covers a sign-off build on a
fresh clone with an empty build folder (run S4), the hand-off views of that build (run V5), the sign-off
command's release runs (R2-lane, R2-gearbox, R2-eco) and the comparison of every figure with the README.

Runs
----

==========  ==============================================================  ======================
run         what was run                                                    result
==========  ==============================================================  ======================
S4          ``make signoff`` on a fresh clone of 5d99cf4 with an empty      SIGNOFF SUMMARY PASS,
            ``build`` folder (44 minutes)                                   every configuration
                                                                            PASS
V5          ``make handoff`` on the same clone, after S4 (0.7 minutes)      27 files for each
                                                                            release, manifests
R2-lane     ``signoff run signoff/ofec_lane.toml --release -j 4``           SIGNOFF PASS, 28 passed
R2-gearbox  ``signoff run signoff/ofec_gearbox.toml --release -j 4``        SIGNOFF PASS, 27 passed
R2-eco      ``signoff run signoff/ofec_top_eco.toml --release -j 4``        SIGNOFF PASS, 31 passed
CI          ``.ci/run`` with an empty HOME on a fresh clone of 5d99cf4      passed, 15.2 minutes
==========  ==============================================================  ======================

S4 built release 1.0 at every level, then the ECO (the patches applied to a copy of the sources, the
patched RTL synthesized, the ECO stage on the top's routed database), ran the sign-off command on the
lane, the gearbox, the top of release 1.0 and the ECO'd top, and then the project's checks on both tops:
scan shift through every chain, the four-state reset check on the RTL and on the final netlists, flat
timing across both levels at both corners in both modes, the 17 figures, the bus plan, the ECO's removed
cell list and the counter unit bench. Its verdicts: ``ofec_lane`` 27 passed, ``ofec_gearbox`` 26,
``ofec_top`` 29, ``ofec_top_eco`` 30, all SIGNOFF PASS, and every check PASS. In the clone the sign-off's
``lock`` check was not applicable (no locked limits beside it), as in S3.

The release runs were started in the project's own checkout at 5d99cf4, whose ``build`` folder held a
build of the same commit's sources (the working build of this record). Its layouts were compared with
S4's: the final DEF and GDS of the lane, the gearbox, the top of release 1.0 and the ECO'd top, and the
patched RTL's netlist, are equal byte for byte. R2-eco's ``lock`` check passed (1 of 1), its ``goals``
check 7 of 7, and its ``record`` check 17 of 17 against ``runs/signoff.csv``. Excerpts are in
``runs/excerpts`` (``release_1.1_*.txt``, ``make_signoff_1.1.txt``, ``handoff_manifest_1.1.txt``).

Release 1.0 inside release 1.1
------------------------------

S4's final DEFs and GDS of all three levels of release 1.0 are byte for byte those of S3: the GDS's
checksums and those of the three routed databases equal V4's manifest (``handoff_manifest.txt``), and
V5's release 1.0 hand-off (``build/handoff``) has every file's checksum equal to V4's. The lane and the
gearbox of release 1.1 are these same layouts.

Comparison, item by item
------------------------

Every figure that ``runs/signoff.csv`` records for ``ofec_lane`` (14), ``ofec_gearbox`` (14),
``ofec_top`` (15) and ``ofec_top_eco`` (15) equals S4's to the file's six significant digits.

=================================== ============================= =============================
figure                              README                        S4 and R2-eco
=================================== ============================= =============================
ECO cells added / removed / moved   603 / 445 / 0                 603 / 445 / 0
nets rerouted                       1,367 (at most 1,500)         1,367
setup / hold, ECO'd top alone       +21.4 / +4.8 ps               +21.4 / +4.8 ps
flat func setup SS / FF             +27.2 / +301.3 ps             +27.2 / +301.3 ps
flat func hold SS / FF              +32.6 / +3.9 ps               +32.6 / +3.9 ps
flat shift setup SS / FF            +369.3 / +654.8 ps            +369.3 / +654.8 ps
flat shift hold SS / FF             +31.8 / +3.2 ps               +31.8 / +3.2 ps
clock insertion / skew              519.2 / 93.7 ps               519.2 / 93.7 ps
top registers against the lanes     6.8 ps                        6.8 ps
hold cells top / lane / gearbox     4.8 / 3.1 / 4.7%              4.8 / 3.1 / 4.7%
SLVT, top and die                   2.2%, 5.3%                    2.2%, 5.3%
static drop VDD / VSS               1.93 / 1.39%                  1.93 / 1.39% (E1)
die area                            47,177.6 um2                  47,177.614 um2 (goal 47,178)
placed cells, top                   31,693                        31,693
scan chains, ECO'd top              14 x 385 to 386, 1 x 150      the same
=================================== ============================= =============================

Release 1.0's flat timing and figures in S4 equal F3 in every figure (func SS +27.2 / +32.6, FF +299.9 /
+4.8; shift SS +369.9 / +30.9, FF +655.1 / +4.6 ps; insertion 518.3, skew 90.8 ps). The mean clock arrival
at the registers that V5's release 1.1 manifest gives is 453.3, 332.3 and 263.6 ps for clk at SS, TT and
FF (release 1.0: 452.5, 331.7, 263.1) and unchanged for hclk.

The sign-off's mutants check drew the same survivors in S4, E1 and R2-eco: ``u_clkrst.gearbox_rst_q`` stuck
at 1, known from release 1.0, and ``u_regs.u_counters.low_full_q[3]`` read as 0 in ``full``, so that SLIPS
wraps at all ones instead of holding, which no port sequence reaches. Both are listed in ``tests/bench/README.rst``, and the counter unit bench was
seen to fail on the second.

After the release, commit 236a55c changed the bench patch alone: the snapshots run now takes SLIPS past
65,536 slips and holds 0x0000_FFFF through ``rst_n``. Run B2 (``signoff run signoff/ofec_top_eco.toml
--only lock,design,bench,coverage,mutants,gatesim -j 8``) passed all six checks with it and drew the same
two survivors, and CI on a fresh clone of 67eb9fd passed in 15.6 minutes. The layouts and every other
figure of this record are unchanged by it.

Found: no figure differs from the README. Not run: the DRC windows outside the sign-off command's sample,
as in release 1.0.

Open
----

Everything that release 1.0 left open stands (README, Open). Release 1.1 adds:

* the layout holds no spare cells, so a change after masks needs new base layers, as this ECO did;
* the skew's worst pair is 93.7 ps of 100 ps, 2.9 ps wider than in release 1.0, and the worst flat hold at
  FF is +3.9 ps (functional) and +3.2 ps (shift), both on input port paths whose budgets count from the
  mean clock arrival, which the ECO moved by 0.8 ps. The router rerouted two of the top's clock leaf nets
  beside the counters, and the arrival at the partition pins moved by 0.9 ps, which was not traced further;
* counter mutants that act only at counts of 2^16 or more in one interval on SLIPS and DROPPED, and at
  0xFFFF_0000 or more on every counter, are shown by the unit bench only (``tests/bench/README.rst``).
