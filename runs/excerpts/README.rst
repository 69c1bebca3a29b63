Sign-off excerpts
=================

Each file holds the check lines, the figures line and the verdict of one whole run of the sign-off
command, cut from its log. The gearbox's and the top's runs are at commit 0b42d4d and the lane's at 2402339, on the layouts that
runs L4, B2 and T6 first judged.

=============================== ====== ==============================================
file                            run    command
=============================== ====== ==============================================
``ofec_gearbox_signoff.txt``    B3     ``signoff run signoff/ofec_gearbox.toml``
``ofec_lane_signoff.txt``       L5     ``signoff run signoff/ofec_lane.toml``
``ofec_top_signoff.txt``        T7     ``signoff run signoff/ofec_top.toml --record``
=============================== ====== ==============================================
