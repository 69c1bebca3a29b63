Supply drop
===========

Runs IR0 to IR5 at the top and the lane's strap pitch. The drop is the sign-off command's own figure
(``signoff run ... --only ir``), at TT on the workload, with each bank at its Liberty power of 5.86 mW. The
budget behind the fixes is derived in the specification (Power, Supply drop budget).

Cause
-----

IR0 reproduced T7's drop on its layouts (commit 1a07a1d): 9.64% (VDD) and 10.49% (VSS), against 2.5%, at
the lanes. The M8 and M9 mesh stays within 0.3%. The analysis draws a partition's current at the middle of
each of its supply pins, so each lane strap's 4.86 mA ran along the 0.12 um M5 strap (3.86 ohm a micron)
from the two-row tie-downs at the M8 crossings to the strap's middle. The nearest M8 strap of VSS stood 3.8
um from the middle, and a resistance model of one strap gives 56 and 72 mV from the tie-downs alone,
against 67.5 and 73.4 mV measured. With the partitions drawing nothing, the top's own cells still read 2.2%
and 3.0%, through two-row tie-downs of the top's own 0.12 um straps that carried up to 0.76 mA at 14 ohm.

Attempts
--------

IR1 (commit 7896c21) laid an M7 strap 0.544 um wide over every partition strap, tied to each M8 strap of its
net by V7 (which closes no M6 track), with a six-row cut array from M5 to M7 at each strap's middle, and six
rows in the top's own tie-downs. The drop fell to 4.99% (VDD, 34.9 mV at ``u_lane3``) and 4.40% (VSS), but
the global route overflowed by 26 tracks in the north margin and a channel, and pdngen had removed most of
the partitions' tie-downs at the M8 crossings (66 left): it names a via by its cut array alone and gave
straps a few nm shorter a via that overhung their ends (PDN-0195).

IR2 (commit 18d09cd) lays the cuts from the partitions' M5 straps to the M7 straps by script, as via stacks
with shapes around their cuts only: twelve rows at each strap's middle and two at every M8 crossing of its
net, which restores the spread feed. The top's own straps are 0.312 um wide with two rows, so that three
columns of cuts stand on the same M6 tracks. The lane's straps went from 6.048 to 4.536 um, so that each
bank channel holds more than one pair and each strap carries a quarter less current. The denser pitch had
failed to route in run L4, but that was while the mesh pins stood in plain bit order and crowded the south
edge; with the pins in bank order (run L8) the lane routes clean at 4.536 um. One crossing stack of each
gearbox strap overlapped its middle array, 0.2 um away, and shorted 31 cuts on V5 and V6 in detailed
routing; such crossings are left out. A first ``--only ir`` run read 1.87% and 1.69%, but it drew only
56 mW in all, since the partitions' whole runs it takes their power from were stale then. The whole run
T9 on the same layout, which counts each lane at 31.72 mW and the gearbox at 18.69 mW (183 mW in all),
read 3.05% (VDD) and 1.89% (VSS), both at the lanes' middles, and failed DRC on the twelve-row stacks:

::

    fail drop/VDD: 3.0483 % (at most 2.5), 21.3 mV at u_lane3 (336.924, 76.95)
    fail rule/M6.W.2: 12 of 'Max. vertical width of M6 : 640nm' at (296.21, 76.95) in ofec_top, ...

IR3 splits each middle array into three stacks of five rows, a row's pitch apart, so that no M6 pad is wider
than 0.64 um across, and moves the M8 pairs so that they straddle the lanes' middle (1.2 um apart, the
deck's wide-metal spacing with margin). DRC passed, and the drop stayed at 3.07% (VDD). The voltage map
showed why VDD and VSS differ: the VSS bumps stand 3 um from the lanes' middle height and the VDD bumps 17
um north and south of it, so VDD walks along M9. IR4 widens M9 to 3.0 um, as wide as the wide-metal
spacing lets a pair stand in 8 um, and reads 2.60%. The cells of the channels beside lane 3 then stood at
5 to 6.5 mV, against 18.2 mV at the lane's node, so most of the drop was in the cuts from M7 down to the
lanes' straps: one column of V5 on a 0.12 um strap. IR5 takes the lane's straps to 3.024 um, which gives
half as many cuts again and a third less current a strap, and the lane routes clean at that pitch too.

================================ ================ ================ ======================================
run                              top VDD / VSS    lane VDD / VSS   routing, DRC
================================ ================ ================ ======================================
IR0 (layouts of T7, L6)          9.64% / 10.49%   0.59% / 0.62%    clean
IR1                              4.99% / 4.40%    not rebuilt      global route 26 tracks over
T9 (whole run, IR2's layout)     3.05% / 1.89%    0.26% / 0.28%    route clean, DRC fails M6.W.2
IR3                              3.07% / passes   not rebuilt      route clean, DRC passes
IR4                              2.60% / passes   not rebuilt      route clean
IR5 (``--only ir``)              1.48% / 1.35%    0.19% / 0.21%    route clean at both levels
T10 (whole run, IR5's layout)    1.93% / 1.38%    0.19% / 0.21%    SIGNOFF PASS at every level
limit                            2.5%             0.5%
================================ ================ ================ ======================================

::

    drop/VDD 1.4829 % (at most 2.5), 10.4 mV at _16087_ (382.887, 119.61)
    drop/VSS 1.3489 % (at most 2.5), 9.44 mV at port_buffer13814 (0.216, 62.64)
    drop/VDD 0.18929 % (at most 0.5), 1.32 mV at clkbuf_bank_1 (19.872, 36.99)          (lane, L11)
    drop/VSS 0.21286 % (at most 0.5), 1.49 mV at clkbuf_bank_0 (9.936, 37.8)            (lane, L11)

The whole run T10 counts each lane at its own run's 31.71 mW and reads 1.93% (VDD, 13.5 mV at u_lane3) and
1.38% (VSS); the ``--only ir`` figure of IR5 is lower because its partition runs were not yet the final
ones. The
global route of IR5 ends 77 tracks over its adjusted capacity on 68 gcell edges, with no edge short of
physical tracks, and detailed routing closes with no violation. The whole runs that judge the final grid
are L11 and T10 in the run table.

A lane with 0.216 um straps (two cut columns, at 6.048 um) was also tried in IR1's worktree. Its detailed
routing left 83 violations near the south-edge pins, which still stood in plain bit order, and it was not
taken further.

Not checked
-----------

The drop is static, with ideal sources at the bump points that ``flow/top/power_sources.toml`` lists. No
dynamic drop and no electromigration check is run. Every figure rests on the banks' abstract power model
and is an estimate.
