Sign-off excerpts
=================

Each ``*_signoff.txt`` file holds the check lines, the figures line and the verdict of one whole run of the
sign-off command, cut from its log. The lane's run is on the layout of commit 2fdb1ed and the gearbox's on
its layout of commit 9493333; later commits left both layouts unchanged, as runs S1 and S2 show. The top's run is
on the layout of commit 868c61e.

=============================== ====== ==========================================================
file                            run    command
=============================== ====== ==========================================================
``ofec_gearbox_signoff.txt``    B7     ``signoff run signoff/ofec_gearbox.toml -j 4 --record``
``ofec_lane_signoff.txt``       L11    ``signoff run signoff/ofec_lane.toml -j 8 --record``
``ofec_top_signoff.txt``        T11    ``signoff run signoff/ofec_top.toml -j 8 --record``
``make_signoff_clean.txt``      S2     ``make signoff`` on a fresh clone of commit cc434d5, with an empty
                                       ``build`` folder
=============================== ====== ==========================================================

``make_signoff_clean.txt`` holds the figures line and verdict of each level's sign-off run, the lines of
the scan shift, four-state reset, flat timing, figures and bus plan checks, the summary, and the run's wall
time. Runs S1 (commit 868c61e) and S2 (commit cc434d5) built every level from its sources with the
committed scripts. In both, the final DEFs of the lane, the gearbox and the top and the top's GDS are byte
for byte those of runs L11, B7 and T11, and the figures equal theirs. S1's bus plan step still rewrote the
committed bus plan, which then differed only in the run named at its head; in S2 the step compares the
committed page with the layout and passed, and the clone's tracked files were left unchanged.
