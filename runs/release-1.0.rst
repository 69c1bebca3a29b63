Release 1.0
===========

This record holds the release of commit 37c4503: a sign-off build on a fresh clone with an empty build
folder (run S3), the hand-off views of that build (run V4), the sign-off command's release runs on its
layouts (runs R1-lane, R1-gearbox, R1-top), and the comparison of every figure with this project's
README and run record. The design and the flow scripts are those of S2 (commit cc434d5); the only change
since is the top's locked limits, which now carry the specification's outline as a goal
(``die_area_um2`` at most 47,178 um2). Nothing in the design or the flow was changed for the release.

Runs
----

==========  ==============================================================  ======================
run         what was run                                                    result
==========  ==============================================================  ======================
S3          ``make signoff`` on a fresh clone of 37c4503 with an empty      SIGNOFF SUMMARY PASS,
            ``build`` folder (38.2 minutes)                                 every level PASS
V4          ``make handoff`` on the same clone, after S3 (0.5 minutes)      27 files, manifest
R1-lane     ``signoff run signoff/ofec_lane.toml --release -j 4``           SIGNOFF PASS, 28 passed
R1-gearbox  ``signoff run signoff/ofec_gearbox.toml --release -j 4``        SIGNOFF PASS, 27 passed
R1-top      ``signoff run signoff/ofec_top.toml --release -j 8``            SIGNOFF PASS, 30 passed
CI          ``.ci/run`` with an empty HOME on a fresh clone of 37c4503      passed, 13.9 minutes
CI          the same on a fresh clone of 7bca208 (this record)              passed, 14.6 minutes
==========  ==============================================================  ======================

The release runs were started in the project's own checkout at 37c4503 (clean working tree), with its
``build`` folder pointed at the clone's build of S3, so that they read S3's layouts and could also compare
the locked limits. In S3 itself, whose clone stood in a folder with no locked limits beside it, the sign-off
command's ``lock`` check was not applicable at each level ("nothing was compared"), so S3's levels count
one check fewer than the release runs; the release runs' ``lock`` check passed at every level (2 of 2
items). A first start of the release runs inside the clone was stopped after about two minutes, before any
verdict, when its log showed ``lock`` not applicable there; a start with ``--record`` as well was refused by
the command (a release compares its figures with the record and cannot write it). Each release run's
``record`` check compared its figures with ``runs/signoff.csv`` and passed
(lane 16 of 16, gearbox 16 of 16, top 17 of 17). The excerpts are in ``runs/excerpts`` (``release_*.txt``
and ``make_signoff_clean.txt``); the manifest of V4 is ``runs/excerpts/handoff_manifest.txt``, copied from
``build/handoff/manifest.txt``, which ``flow/handoff_manifest.py`` generates.

The outline goal
----------------

R1-top's ``goals`` check passed 3 of 3 items; its report gives the outline item as
``die_area_um2: 47178 (at most 47178)``. The die is 383.184 x 123.12 um, 47,177.61 um2, 0.39 um2 under the
goal. The other two goals are the bench's: 1,024 coded bits a cycle (at least 1,024) and a payload latency
of 12 cycles (at most 13).

Comparison, item by item
------------------------

Sign-off figures of each level against ``runs/signoff.csv`` (written by L11, B7 and T11). Every figure that
the file records equals S3's to the file's six significant digits, and the release runs' ``record``
checks agree:

============  ==================================  ============================  =====================
level         figure                              runs/signoff.csv              S3 and R1
============  ==================================  ============================  =====================
lane          setup / hold slack (ns)             0.020255 / 0.005616           0.020255 / 0.005616
lane          cell / core / die area (um2)        1294.02 / 4301.39 /           1294.019 / 4301.392 /
                                                  4655.95                       4655.950
lane          power (mW), wire length (um)        31.7096, 69965.1              31.7096, 69965.05
lane          synthesized cells, timed endpoints  6,088, 8,616                  6,088, 8,616
lane          exceptions, excepted endpoints      2, 0                          2, 0
gearbox       setup / hold slack (ns)             0.051207 / 0.007646           0.051207 / 0.007646
gearbox       cell / core / die area (um2)        4040.22 / 7073.4 / 7539.93    4040.220 / 7073.400 /
                                                                                7539.927
gearbox       power (mW), wire length (um)        18.6856, 220598               18.6856, 220598.2
gearbox       synthesized cells, timed endpoints  18,385, 25,676                18,385, 25,676
gearbox       exceptions, excepted endpoints      2, 0                          2, 0
top           setup / hold slack (ns)             0.021398 / 0.004784           0.021398 / 0.004784
top           cell / core / die area (um2)        4678.61 / 47177.6 /           4678.605 / 47177.614 /
                                                  47177.6                       47177.614
top           power (mW), wire length (um)        182.551, 656366               182.551, 656366.4
top           synthesized cells, timed endpoints  13,068, 30,383                13,068, 30,383
top           exceptions, excepted endpoints      12, 1,168                     12, 1,168
top           max delays (ns)                     0.941                         0.941
every level   bench: coded bits, latency          1,024, 12                     1,024, 12
============  ==================================  ============================  =====================

README figures that ``runs/signoff.csv`` does not hold, read from S3's ``report.json`` at each level:

* static drop: top VDD 1.9321%, VSS 1.3859% (README 1.93% / 1.39%); lane VDD 0.18929%, VSS 0.21286%
  (README 0.19% / 0.21%); gearbox VDD 0.27971%, VSS 0.27943% (README 0.28% / 0.28%). Equal.
* placed cells: top 31,535, lane 8,166, gearbox 24,143 (README the same; 88,342 for the die). Equal.
* DRC and router violations: 0 at every level (README: clean). Equal.

Flat timing (S3, ``python3 signoff/flat/flat.py``) against F3 in the flat timing record: func SS setup
+27.2 / hold +32.6, func FF setup +299.9 / hold +4.8, shift SS setup +369.9 / hold +30.9, shift FF setup
+655.1 / hold +4.6 ps, no failing endpoint. Equal to F3 in all eight figures, and the worst paths across a
boundary are the same (lane 0's ``row_q[222]`` into the output station, +27.2 ps).

The 17 figures (S3, ``python3 signoff/figures/figures.py``) against the README's targets table: insertion
518.3 ps (595), skew 90.8 ps (100), lane pins 2.0 ps (10), top registers 6.2 ps (15), gearbox registers
4.8 ps (10), hold cells top 4.8% / lane 3.1% / gearbox 4.7% (under 8%), SLVT top 2.1% / lane 10.6% /
gearbox 2.3% / die 5.3% (32%), channels 10.2, 10.0, 10.0, 10.0 um (12), aspect 3.11:1 (2.5 to 3.5). All
17 pass and each equals the README's figure; the worst pair is the one F3 names (the top's
``enable_q`` to the gearbox's ``set_restart``).

Scan shift check (S3): lane 4 chains of 434, gearbox 16 of 372 to 373, top 14 of 385 to 386 and one of
150, every scan flop on a chain (1,736, 5,962 and 5,553), shift passes. Equal to the README's row.

Four-state reset check (S3): RTL and netlist pass, 16 clk and 2 hclk controls from 16.119 to 94.871 ns.
Equal to S2.

Bus plan check (S3): the committed bus plan is the layout's.

Layouts: S3's final DEFs of the lane, the gearbox and the top, the partitions' GDS and the top's GDS are
byte for byte those of L11, B7 and T11 (compared with ``cmp``). V4's manifest lists the same 27 files with
the same sha256 and sizes as V3's; only its heading line, which names the commit, differs. The clone's
tracked files were unchanged after S3 and V4 (``git status`` empty).

CI on a fresh clone of 37c4503 passed (model tests, benches, the sign-off function checks, the partitions
through placement with their gate, equivalence, the early checks, the floorplan targets), and its workload
run gave a mesh latency of 3 cycles on every link, as the README states.

Found by the comparison: nothing in the design or the figures differs. Three README statements were out of
date or short and are changed with this record: its status paragraph said that the outline goal was missing
and no release was made; its clean-build paragraph named S2 rather than the release build; and its DRC row
said "clean at every level" without saying that the sign-off command runs its deck on a sample of windows.

DRC draws
---------

The sign-off command's DRC check runs the deck on a drawn sample of 10 um windows (its notes: the lane 36
of 54, the gearbox 36 of 90, the top 102 of 507 in S3 and in R1, which draw the same windows). To look at
more of each die, the same check was run again on S3's layouts with other draws
(``signoff run signoff/NAME.toml --only drc --seed N``, each a partial run and no sign-off):

==========  ======  ====================================  =========
level       seed    windows in the draw                   result
==========  ======  ====================================  =========
lane        2       36 of 54                              PASS
gearbox     2       36 of 90                              PASS
top         2       102 of 507                            PASS
top         3       102 of 507                            PASS
==========  ======  ====================================  =========

Draws may overlap, and how many distinct windows they cover together was not counted, so windows outside
every draw may remain unchecked; the release's DRC verdict is that of R1.

What the release leaves open
----------------------------

* Conformance of the interleave map to the published open-FEC interleave is not checked, since that
  document is not available to the project (design review, R3-1).
* Thin margins, met but close: the gearbox's registers 4.8 ps from the lanes' mean (10 ps), the worst
  pair 90.8 ps (100 ps), hold +4.6 ps flat at FF in shift mode, +4.8 ps in the functional mode and in the
  top's own run.
* The drop and power figures are estimates that rest on the banks' Liberty power (5.86 mW a bank, where
  the specification counts 3 mW) and on the banks' abstract model.
* The partition taps' delay cells are added one at a time against the latest lane pin; one tap took its
  cell after another had overtaken it, which put the lanes' pins about 20 ps later than needed. Insertion
  is still 518.3 ps against 595 ps; changing the order would change the signed-off layout, so it is left.
* The sign-off command's DRC runs its deck on a sample of the top's windows (102 of 507 in R1-top, as its
  note says); the rest were not run in this release.
