Rebuild for the bit-level interleave
====================================

Runs L7 to L10, B4 to B7 and T8, from the RTL freeze at commit 5576841 (bit-level interleave, design review
R2-1), which adds 384 piece-delay registers to each lane. Figures are from the flow's own final reports
(SS setup, FF hold, extracted), unless a sign-off run is named.

Outline
-------

Synthesis gave the lane 6,092 cells with 1,736 registers, and 1,107.8 um2 of cells with scan (895.6 um2
before). With the lane's core width fixed at 53.46 um by its banks, 52% of it takes 298 rows, so the
partitions are 83.71 um high (76.15 um before). The gearbox's 3,534.8 um2 at 50% then take 87.9 um of
core width. The top's floorplan gives a die of 383.184 x 123.12 um (47,177.6 um2, 3.11:1), against
392.3 x 116.6 um before.

Lane
----

L7, the lane on the new outline with its mesh pins in plain bit order, did not route. Detailed routing
stopped with 11 violations after 16 rounds, all at the foot of bank 2 at the south edge:

::

    Violations left: 6 Short on M4, 4 Short on M2, 1 Metal Spacing on M4.
      5 at ( 35.96 1.66 ) - ( 36.56 1.98 ): more nets than tracks

Under the bit-level map each link carries a slice of every bank's word, so in bit order each bank's 64
output bits were spread over the whole south edge, and their wires ran east and west in the 2.16 um
margin under the banks. In L8 the pins go in order of the bank that drives them, then by link, and the
lane routed clean in seconds. L8's whole sign-off run passed every check but the drop, 0.55% (VDD) and
0.51% (VSS) against 0.5%, at port buffers at the foot of the west bank channel, 4 um from the channel's
only strap pair. L10 takes the straps to 4.536 um (run record, Supply drop), which the new pin order lets
the lane route, and the drop falls to 0.26% and 0.28%.

L8's worst setup paths were the adv inputs into the banks' read address (+5.6 ps), and the top met its
part of them with 214 ps in hand (T8), so 30 ps of the adv budget moved into the lane (L9, specification,
Port budgets). The worst path of L9 and L10 is then a mesh input into ``hist_in_q``: the clock of the
registers behind the input clock gate arrives 36 ps before the mean of the port registers, from which the
input delay counts, and the path holds the synchronous reset's AND gate. It meets with 5.7 ps (L9) and
7.1 ps (L10).

Gearbox
-------

B4, the gearbox 87.9 um wide, missed setup on its adv outputs by 11.8 ps. Their registers took a buffer
of their own fed from the net above their leaf buffer, but on the new tree that leaf was a plain fanout
buffer, so the register was clocked at the depth of its neighbours (292.8 ps, against 259.7 ps at the
mean of the port registers). B5 feeds that buffer two levels above the register (``early_levels``) and
meets with 4.9 ps. Its hold cells were 10.2% of the cell area before the chains followed the clock
branches (run record, Hold cells); with that (B6) they are 5.4%. B7 takes 20 ps more of the adv budget
from the top and meets with 14.5 ps, with 4.3% hold cells.

================ ======== ========== ========== =========== ======================================
run              commit   setup (ps) hold (ps)  hold cells  notes
================ ======== ========== ========== =========== ======================================
L7               trial    not judged not judged not judged  detailed route stopped, 11 violations
L8               a03e80e  +5.6       +5.4       5.4%        whole sign-off, drop 0.55% / 0.51%
L9               9493333  +5.7       +8.7       5.3%        adv budget 443 ps
L10              cefed3d  +7.1       +10.5      4.5%        straps 4.536 um, drop 0.26% / 0.28%
B4               a03e80e  -11.8      not read   10.2%       new outline
B5               d5dd55b  +4.9       +5.6       10.2%       adv registers two levels early
B6               bc5d5ef  +4.7       +2.4       5.4%        chains by clock branch
B7               9493333  +14.5      +9.1       4.3%        adv budget 133 ps
================ ======== ========== ========== =========== ======================================

Top
---

T8 is the top on the new outline with the old clock and grid scripts (commit d5dd55b). It routed with no
violation, and its worst setup at a partition pin was +214.4 ps on ``u_lane3/pay_restart``. The top's
clock tree and grid changes follow in runs K1 to K3 and IR2, and the whole sign-off run of the final top
is in the run table.
