Supply drop
===========

Runs IR0 to IR2 at the top and the lane's strap pitch. The drop is the sign-off command's own figure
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
routing; such crossings are left out.

================================ ================ ================ ======================================
run                              top VDD / VSS    lane VDD / VSS   routing
================================ ================ ================ ======================================
IR0 (layouts of T7, L6)          9.64% / 10.49%   0.59% / 0.62%    clean
IR1                              4.99% / 4.40%    not rebuilt      global route 26 tracks over
IR2                              1.87% / 1.69%    0.26% / 0.28%    detailed route clean at both levels
limit                            2.5%             0.5%
================================ ================ ================ ======================================

::

    drop/VDD: 1.8684 % (at most 2.5), 13.1 mV at port_buffer16422 (382.941, 92.61)
    drop/VSS: 1.6917 % (at most 2.5), 11.8 mV at clk_partitions_east18521 (271.296, 11.34)
    drop/VDD: 0.25957 % (at most 0.5), 1.82 mV at _06611_ (18.09, 9.99)              (lane)
    drop/VSS: 0.27914 % (at most 0.5), 1.95 mV at clkbuf_bank_2 (36.828, 37.26)       (lane)

After IR2 the worst points are no longer at the lanes but at the east strip's port buffers and a clock
buffer in the corridor. The global route of IR2 ends 32 tracks over its adjusted capacity on 30 gcell
edges, with no edge short of physical tracks, and detailed routing closes with no violation.

A lane with 0.216 um straps (two cut columns, at 6.048 um) was also tried in IR1's worktree. Its detailed
routing left 83 violations near the south-edge pins, which still stood in plain bit order, and it was not
taken further.

Not checked
-----------

The drop is static, with ideal sources at the bump points that ``flow/top/power_sources.toml`` lists. No
dynamic drop and no electromigration check is run. Every figure rests on the banks' abstract power model
and is an estimate.
