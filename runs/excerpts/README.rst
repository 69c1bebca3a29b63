Sign-off excerpts
=================

Each file holds the check lines, the figures line and the verdict of one whole run of the sign-off
command, cut from its log. The lane's and the top's runs are on the layouts of commit 2fdb1ed, and the
gearbox's on its layout of commit 9493333, which later commits left unchanged.

=============================== ====== ==========================================================
file                            run    command
=============================== ====== ==========================================================
``ofec_gearbox_signoff.txt``    B7     ``signoff run signoff/ofec_gearbox.toml -j 4 --record``
``ofec_lane_signoff.txt``       L11    ``signoff run signoff/ofec_lane.toml -j 8 --record``
``ofec_top_signoff.txt``        T10    ``signoff run signoff/ofec_top.toml -j 8 --record``
=============================== ====== ==========================================================
